# ============================================================================
# clocks.sdc : clocks, uncertainty and derates of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Each functional mode file names its speed grade: 850mhz for releases 1.0
# and 1.1, 1ghz for release 1.2. The grade sets the clk_core period in ps;
# clk_media is clk_core divided by 2. clk_link and pclk are the same in
# every grade, and so is shift mode.
if {$sdc_mode eq "func"} {
    if {![info exists sdc_grade]} {
        error "clocks.sdc: the functional mode file sets no sdc_grade"
    }
    switch -- $sdc_grade {
        850mhz  { set core_period 1176 }
        1ghz    { set core_period 1000 }
        default { error "clocks.sdc: unknown speed grade $sdc_grade" }
    }
    set media_period [expr {2 * $core_period}]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    create_clock -name clk_core  -period $core_period  [get_ports clk_core]
    create_clock -name clk_link  -period 1000  [get_ports clk_link]
    create_clock -name pclk      -period 10000 [get_ports pclk]

    # clk_media is divided by 2 from the core PLL outside the slice and enters
    # on its own pin. It is a plain clock in phase with clk_core, so the two
    # are timed together. Either alignment of its edges gives the same
    # tightest pair, one clk_core period apart.
    create_clock -name clk_media -period $media_period  [get_ports clk_media]

    # Setup uncertainty, 3% of each period rounded up to 0.1 ps: 35.3 and
    # 70.6 ps at 850 MHz, 30.0 and 60.0 ps at 1 GHz
    set_clock_uncertainty -setup [expr {ceil($core_period * 3 / 10.0) / 10.0}]  [get_clocks clk_core]
    set_clock_uncertainty -setup [expr {ceil($media_period * 3 / 10.0) / 10.0}] [get_clocks clk_media]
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
