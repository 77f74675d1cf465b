# ============================================================================
# shift.sdc : tester clocks of the small check layouts
# ============================================================================

set sdc_mode shift

create_clock -name clk_core  -period 10000 [get_ports clk_core]
create_clock -name clk_media -period 10000 [get_ports clk_media]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

set_input_delay  -clock clk_core 100 [get_ports data_in]
set_output_delay -clock clk_core 100 [get_ports data_out]
set_load 5.0 [all_outputs]
