# ============================================================================
# shift.sdc : scan shift of the gated layout
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -hold 10.0 [all_clocks]

set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock clk_core 0 [get_ports {data_in gate_en scan_in}]
set_output_delay -clock clk_core 0 [get_ports data_out]
set_load 5.0 [all_outputs]
