# Sign-off of one revision
include = ["signoff/ovsf_rake.limits.toml", "signoff/ovsf_rake.common.toml"]

# The rows of signoff/pending are keyed on these names, such as ovsf_rake-base4, so keep them as they are
name = "ovsf_rake-$revision"
design = "designs/ovsf_rake_$revision.json"

# base, sttd, base4 or sttd4, chosen with -D revision=
[vars]
revision = "base"

[files]
synth = "build/flow/$revision/synth/ovsf_rake.v"
def = "build/flow/$revision/final/ovsf_rake.def"
gds = "build/flow/$revision/final/ovsf_rake.gds"
