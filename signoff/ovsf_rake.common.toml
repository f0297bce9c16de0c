# Modes, macros, scan and crossings of the block, shared by every configuration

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

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_idle", "u_apb_bridge.core_alive"]
reason = "the bridge's four-phase request and acknowledge, the core's idle flag and the core reset state each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
to = ["u_apb_bridge.core_addr", "u_apb_bridge.core_write", "u_apb_bridge.core_wdata"]
reason = "the held address and write data are stable while the request is high, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_rdata", "u_apb_bridge.core_err"]
to = ["u_apb_bridge.apb_rdata", "u_apb_bridge.apb_slverr"]
reason = "the held read data and error are stable while the acknowledge is high, and the APB side loads them only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "accesses are whole words, so the interface ignores the byte address bits"
