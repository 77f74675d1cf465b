# ============================================================================
# shift_gated.sdc : scan shift of the chain with the gate open
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -hold 10.0 [all_clocks]

# Scan enable held at the scan flops only, so the gate passes the clock
set_case_analysis 1 [get_pins {u_reg0/SE u_reg1/SE u_reg2/SE}]

set_input_delay  -clock clk_core 100 [get_ports {data_in gate_en scan_in scan_en}]
set_output_delay -clock clk_core 0 [get_ports {data_out scan_out}]
set_load 5.0 [all_outputs]
