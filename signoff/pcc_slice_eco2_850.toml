# ============================================================================
# pcc_slice_eco2_850.toml : sign-off of release 1.3 at 850 MHz
# ============================================================================
# Release 1.3 is release 1.2 changed by a functional ECO on its routed
# database: CONTROL.slice_id is fixed once a request has passed the slice
# check, and ID reads 0x5043_0103. The layout is signed off twice, against
# the 1 GHz limits in pcc_slice_eco2.toml and against the 850 MHz limits
# here, with release 1.0's constraints and clock periods. Below the files,
# the configuration is release 1.3's at 1 GHz unchanged.

include = "signoff/pcc_slice.limits.toml"
design = "build/eco2/$tree/design.json"

# clk_media is clk_core divided by 2 outside the slice
related_clocks = [["clk_core", "clk_media"]]

# The patched copy of the sources; -D tree=NAME runs release 1.3's bench on
# another copy (flow/eco2.mk, eco2-bench-on-1.2 and eco2-bench-on-1.1)
[vars]
tree = "tree_850"

[files]
synth = "build/eco2/synth/pcc_slice.v"
def   = "build/eco2/final/pcc_slice.def"
gds   = "build/eco2/final/pcc_slice.gds"

# Memories
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Crossings between clk_link and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.u_req_fifo.write_ptr_gray", "u_host_link.u_req_fifo.read_ptr_gray",
          "u_host_link.u_rsp_fifo.write_ptr_gray", "u_host_link.u_rsp_fifo.read_ptr_gray"]
to     = ["u_host_link.u_req_fifo.u_write_ptr_sync.stage1", "u_host_link.u_req_fifo.u_read_ptr_sync.stage1",
          "u_host_link.u_rsp_fifo.u_write_ptr_sync.stage1", "u_host_link.u_rsp_fifo.u_read_ptr_sync.stage1"]
gated_by = ["u_host_link.u_req_fifo.write_stopped", "u_host_link.u_req_fifo.read_stopped",
            "u_host_link.u_rsp_fifo.write_stopped", "u_host_link.u_rsp_fifo.read_stopped",
            "u_host_link.u_req_fifo.u_write_stopped_sync.q", "u_host_link.u_req_fifo.u_read_stopped_sync.q",
            "u_host_link.u_rsp_fifo.u_write_stopped_sync.q", "u_host_link.u_rsp_fifo.u_read_stopped_sync.q"]
reason = "Gray pointers of the host FIFOs, which step by one code a clock; the synchronizers are cleared once both sides are stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.u_req_fifo.write_stopped", "u_host_link.u_req_fifo.read_stopped",
          "u_host_link.u_rsp_fifo.write_stopped", "u_host_link.u_rsp_fifo.read_stopped"]
to     = ["u_host_link.u_req_fifo.u_write_stopped_sync.stage1", "u_host_link.u_req_fifo.u_read_stopped_sync.stage1",
          "u_host_link.u_rsp_fifo.u_write_stopped_sync.stage1", "u_host_link.u_rsp_fifo.u_read_stopped_sync.stage1"]
reason = "stop levels by which each FIFO side waits for its peer before clearing its pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_link.frame_error_gray"]
to     = ["u_host_link.u_frame_error_sync.stage1"]
reason = "Gray count of dropped host transfers, which steps by one code a clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rsp_merge.core_accept"]
to     = ["u_host_link.u_accept_sync.stage1"]
reason = "level from the core that lets the host port accept requests"

[[crossing]]
scheme = "qualified"
from   = ["u_host_link.u_req_fifo.g_entry*", "u_host_link.u_rsp_fifo.g_entry*"]
reason = "FIFO entries, read only after the write pointer that publishes them has passed its synchronizer"

# Crossings between pclk and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.access_request", "u_apb.access_ack"]
to     = ["u_apb.u_request_sync.stage1", "u_apb.u_ack_sync.stage1"]
reason = "request and acknowledge levels of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_addr", "u_apb.access_write", "u_apb.access_wdata", "u_apb.read_word", "u_apb.read_error"]
reason = "APB access and read fields, held from before the level that announces them until the handshake completes"

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_media_n", "rst_link_n", "rst_apb_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and sampled by three-stage reset synchronizers in every domain that uses it"

# Shift mode
[[crossing]]
scheme = "other"
from   = ["*"]
modes  = ["shift"]
reason = "in shift mode the tester drives all four clock pins in phase at 10 ns, so every path between domains is synchronous and timed as such"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

# Netlist structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock domain, which hold the last bit of a domain for half a cycle in shift"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]"]
reason = "reserved bits of the APB registers: no register stores write data bits 14, 15 or 17 to 30, and they read as 0"

[[allow]]
what   = "unread_input"
names  = ["host_req_hdr[4]", "host_req_hdr[5]"]
reason = "reserved field of the host request header, which the slice ignores"

# Start of the ECO
# The ECO keeps every start cell of release 1.2 in place and its clock tree
# as it was. The 20 gates that eco_patch.py reports as dead are the only
# removed cells. The added slice_fixed flop is the one change to the clock
# tree: its clock pin joins leaf net clknet_leaf_8_clk_core, the nearest
# clk_core leaf, which drove 24 sinks before.
[frozen]
start  = "build/grade/flow/final/pcc_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
          "_077681_", "_077682_", "_077683_", "_077684_", "_077685_", "_077686_", "_077687_",
          "_077688_", "_093162_", "_093163_", "_093164_", "_093165_", "_093166_", "_093167_",
          "_064054_", "_064058_", "_064059_", "_064062_", "rebuffer1174", "rebuffer3301",
          "u_apb.slice_fixed$_DFFE_PP_"]
reason = "gates of the old CONTROL write and read-data logic, which drive nothing once the patch is in, and the added slice_fixed flop on leaf net clknet_leaf_8_clk_core"

# Size of the ECO
# Set after the stage's first run (run R30) from its patch report: 199
# cells added with the flop, 20 removed, 440 nets whose pins change, and
# one register. The margins leave room for repair buffers and for nets
# that the router moves aside. Release 1.2 has 18,482 registers.
[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520

[[goal]]
figure = "registers_added"
value = "registers - 18482"
min = 1
max = 1
