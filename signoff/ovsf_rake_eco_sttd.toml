# Functional ECO of the sttd revision on its routed block of release 1.1
include = ["signoff/ovsf_rake.limits.toml", "signoff/ovsf_rake.common.toml"]
name = "ovsf_rake_eco-sttd"
design = "build/eco/$eco/ovsf_rake_sttd.json"

[vars]
eco = "period_moves"

[files]
synth = "build/eco/$eco/sttd/synth/ovsf_rake.v"
def = "build/eco/$eco/sttd/final/ovsf_rake.def"
gds = "build/eco/$eco/sttd/final/ovsf_rake.gds"

# The routed block of release 1.1 stays as it was but for the patched registers' input cones
[frozen]
start = "build/flow/sttd/final/ovsf_rake.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the patched netlist adds gates and removes none, so no start cell is excepted"
