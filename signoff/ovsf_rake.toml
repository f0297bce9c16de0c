include = ["signoff/ovsf_rake.limits.toml", "signoff/ovsf_rake.common.toml"]
name = "ovsf_rake-$revision"
design = "designs/ovsf_rake_$revision.json"

[vars]
revision = "base"

[files]
synth = "build/flow/$revision/synth/ovsf_rake.v"
def = "build/flow/$revision/final/ovsf_rake.def"
gds = "build/flow/$revision/final/ovsf_rake.gds"
