# ============================================================================
# pcc_slice_repair_850.toml : sign-off of release 1.6 at 850 MHz
# ============================================================================
# Release 1.6's layout against the 850 MHz limits, with release 1.0's
# constraints and clock periods. Below the files, the configuration is
# release 1.6's at 1 GHz unchanged.

include = "signoff/pcc_slice.limits.toml"
design = "build/repair/$tree/design.json"

# clk_media is clk_core divided by 2 outside the slice
related_clocks = [["clk_core", "clk_media"]]

# Release 1.6's patched copy of the sources; -D tree=NAME runs the bench on
# another copy
[vars]
tree = "tree_850"

[files]
synth = "build/repair/flow/synth/pcc_slice.v"
def   = "build/repair/flow/final/pcc_slice.def"
gds   = "build/repair/flow/final/pcc_slice.gds"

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
sdc  = ["constraints/shift_gated.sdc"]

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

# Frame of releases 1.4 and 1.5
# The layout is new, so only the ports, pin shapes, pin order and outline
# are held to release 1.4's, which release 1.5 keeps in every layer.
[frozen]
start  = "build/spares/flow/final/pcc_slice.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5 in the same frame: the block's ports, pins, pin order and outline must not change for the integration"
