include = "signoff/ovsf_rake.limits.toml"
name = "ovsf_rake-$revision"
design = "designs/ovsf_rake_$revision.json"

[vars]
revision = "base"

[files]
synth = "build/flow/$revision/synth/ovsf_rake.v"
def = "build/flow/$revision/final/ovsf_rake.def"
gds = "build/flow/$revision/final/ovsf_rake.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan is inserted by the layout flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan and the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its two-stage synchronizer"
