# ============================================================================
# func.sdc : functional mode of the gated layout
# ============================================================================

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -hold 10.0 [all_clocks]

set_case_analysis 0 [get_ports scan_en]

set_input_delay  -clock clk_core 40 [get_ports {data_in gate_en scan_in}]
set_output_delay -clock clk_core 40 [get_ports data_out]
set_load 5.0 [all_outputs]

# The scan input carries data only in shift.
set_false_path -hold -from [get_ports scan_in]
