# Four-finger derivative of the base revision, laid out from the patched RTL in the base outline and pins
include = ["signoff/ovsf_rake.limits.toml", "signoff/ovsf_rake.common.toml"]
name = "ovsf_rake-base4"
design = "build/eco/$eco/ovsf_rake_base4.json"

[vars]
eco = "period_moves"

[files]
synth = "build/flow/base4/synth/ovsf_rake.v"
def = "build/flow/base4/final/ovsf_rake.def"
gds = "build/flow/base4/final/ovsf_rake.gds"
