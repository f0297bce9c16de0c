# Functional ECO of the base revision on its routed block of release 1.1
include = ["signoff/ovsf_rake.limits.toml", "signoff/ovsf_rake.common.toml"]
name = "ovsf_rake_eco-base"
design = "build/eco/$eco/ovsf_rake_base.json"

[vars]
eco = "period_moves"

[files]
synth = "build/eco/$eco/base/synth/ovsf_rake.v"
def = "build/eco/$eco/base/final/ovsf_rake.def"
gds = "build/eco/$eco/base/final/ovsf_rake.gds"

# The routed block of release 1.1 stays as it was but for the patched registers' input cones
[frozen]
start = "build/flow/base/final/ovsf_rake.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_30851_"]
reason = "gate _30851_ fed only the term of the period rule that the patch removes, so taking the patched netlist sweeps it"
