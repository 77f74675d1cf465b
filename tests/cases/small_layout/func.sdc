# ============================================================================
# func.sdc : clocks and ports of the small check layouts
# ============================================================================

set sdc_mode func

create_clock -name clk_core  -period 1176 [get_ports clk_core]
create_clock -name clk_media -period 2352 [get_ports clk_media]
set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 70.6 [get_clocks clk_media]
set_clock_uncertainty -hold 10.0 [all_clocks]

set_input_delay  -clock clk_core 100 [get_ports data_in]
set_output_delay -clock clk_core 100 [get_ports data_out]
set_load 5.0 [all_outputs]
