# Four-finger derivative of the diversity revision, laid out from the patched RTL in the base outline and pins
include = ["signoff/ovsf_rake.limits.toml", "signoff/ovsf_rake.common.toml"]
name = "ovsf_rake-sttd4"
design = "build/eco/$eco/ovsf_rake_sttd4.json"

[vars]
eco = "period_moves"

[files]
synth = "build/flow/sttd4/synth/ovsf_rake.v"
def = "build/flow/sttd4/final/ovsf_rake.def"
gds = "build/flow/sttd4/final/ovsf_rake.gds"
