# ============================================================================
# clocks.sdc : clocks, uncertainty and derates of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    create_clock -name clk_core  -period 1176  [get_ports clk_core]
    create_clock -name clk_link  -period 1000  [get_ports clk_link]
    create_clock -name pclk      -period 10000 [get_ports pclk]

    # clk_media is divided by 2 from the core PLL outside the slice and enters
    # on its own pin. It is a plain clock in phase with clk_core, so the two
    # are timed together. Either alignment of its edges gives the same
    # tightest pair, one clk_core period apart.
    create_clock -name clk_media -period 2352  [get_ports clk_media]

    # Setup uncertainty, 3% of each period rounded up to 0.1 ps
    set_clock_uncertainty -setup 35.3  [get_clocks clk_core]
    set_clock_uncertainty -setup 70.6  [get_clocks clk_media]
    set_clock_uncertainty -setup 30.0  [get_clocks clk_link]
    set_clock_uncertainty -setup 300.0 [get_clocks pclk]
} else {
    # Tester clocks, all four in phase
    create_clock -name clk_core  -period 10000 [get_ports clk_core]
    create_clock -name clk_media -period 10000 [get_ports clk_media]
    create_clock -name clk_link  -period 10000 [get_ports clk_link]
    create_clock -name pclk      -period 10000 [get_ports pclk]

    set_clock_uncertainty -setup 300.0 [all_clocks]
}

set_clock_uncertainty -hold 10.0 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, which stands for every corner, so
# they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
