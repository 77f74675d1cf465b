# ============================================================================
# crossings.sdc : bounds on the asynchronous crossings
# ============================================================================

# Paths between clk_link or pclk and clk_core are bounded where they enter a
# synchronizer or carry data that a synchronized level qualifies, and their
# hold checks are removed, because the first stage may go metastable anyway
# and qualified data is stable for two or more cycles when it is taken. Any
# other path between these clocks stays timed as synchronous and fails,
# which is intended.

# First stages of the two-flop synchronizers clocked by one clock
proc first_stages {clock} {
    set cells {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match {*.stage1*} [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous to every clock and is sampled by reset
# synchronizers in up to four domains. The wire inside is bounded to one
# clk_link period on top of the 3000 ps allowed outside, so every domain
# sees a change within about one edge of the others, which the minimum
# reset length counts on.
set reset_pins [get_ports {rst_core_n rst_media_n rst_link_n rst_apb_n}]
set_max_delay 4000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Host interface, clk_link and clk_core
# ----------------------------------------------------------------------------

# FIFO Gray pointers, stop levels, the frame error count and the accept
# level enter two-flop synchronizers. One period of the faster clock
# (clk_link) keeps the bits of a pointer from being in flight at two
# sampling edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_link] -to [first_stages clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [first_stages clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [first_stages clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [first_stages clk_link]

# FIFO words are read straight from the writer's entries through the read
# mux. An entry is used only after the pointer that publishes it has passed
# its synchronizer, so it has been stable for two read periods by then. The
# bound is one read period, which times the mux and the logic behind it
# like any path of the reading domain. It ends at flops and SRAMs only, so
# that a scan chain ending on an entry keeps the scan_out bound, and the
# lockup latches of the chains stay under the scan bounds below.
set request_entries  [get_cells {u_host_link.u_req_fifo.g_entry*.data_q*}]
set response_entries [get_cells {u_host_link.u_rsp_fifo.g_entry*.data_q*}]
set core_registers   [all_registers -cells -edge_triggered -clock clk_core]
set link_registers   [all_registers -cells -edge_triggered -clock clk_link]
set pclk_registers   [all_registers -cells -edge_triggered -clock pclk]
set_max_delay $core_period -ignore_clock_latency -from $request_entries -to $core_registers
set_false_path -hold -from $request_entries -to $core_registers
set_max_delay 1000 -ignore_clock_latency -from $response_entries -to $link_registers
set_false_path -hold -from $response_entries -to $link_registers

# ----------------------------------------------------------------------------
# APB interface, pclk and clk_core
# ----------------------------------------------------------------------------

# Request and acknowledge levels of the handshake enter two-flop
# synchronizers. One period of the faster clock (clk_core) is the bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [first_stages clk_core]
set_false_path -hold -from [get_clocks pclk] -to [first_stages clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [first_stages pclk]
set_false_path -hold -from [get_clocks clk_core] -to [first_stages pclk]

# The access address and data are launched with the request and held until
# the acknowledge, and the read word is held from before the acknowledge
# until the next access. Each is used at least one clk_core period after
# its synchronizer's first stage, so one clk_core period is the bound.
set access_fields [get_cells {u_apb.access_addr* u_apb.access_write* u_apb.access_wdata*}]
set read_fields   [get_cells {u_apb.read_word* u_apb.read_error*}]
set_max_delay $core_period -ignore_clock_latency -from $access_fields -to $core_registers
set_false_path -hold -from $access_fields -to $core_registers
set_max_delay $core_period -ignore_clock_latency -from $read_fields -to $pclk_registers
set_false_path -hold -from $read_fields -to $pclk_registers

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched in the layout, with a lockup latch at each change
# of domain. Until then the scan ports are tied off and drive nothing.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set lockup_latches [all_registers -cells -level_sensitive]

if {[llength $lockup_latches]} {
    # The scan ports and the lockup latches carry data only in shift mode.
    # Here scan_en is 0 and no flop takes its scan input, but the kit's scan
    # flop keeps an unconditional check on it, so these paths would be timed
    # across asynchronous clocks and against the tester's 3000 ps port
    # budget. The ports are bounded like the reset pins and the lockup
    # latches to one clk_link period. Chains within one domain stay timed.
    set lockup_outputs [get_pins -of_objects $lockup_latches -filter "direction == output"]
    set_max_delay 4000 -ignore_clock_latency -from $scan_in_ports
    set_false_path -hold -from $scan_in_ports
    set_max_delay 4000 -ignore_clock_latency -to $scan_out_ports
    set_false_path -hold -to $scan_out_ports
    set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
