###############################################################################
# Created by write_sdc
###############################################################################
current_design pcc_slice
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 10000.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 300.0000 clk_core
set_clock_uncertainty -hold 10.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_media -period 10000.0000 [get_ports {clk_media}]
set_clock_uncertainty -setup 300.0000 clk_media
set_clock_uncertainty -hold 10.0000 clk_media
set_propagated_clock [get_clocks {clk_media}]
set_input_delay 100.0000 -clock [get_clocks {clk_core}] -add_delay [get_ports {data_in}]
set_output_delay 100.0000 -clock [get_clocks {clk_core}] -add_delay [get_ports {data_out}]
set_case_analysis 0 [get_pins {u_core_launch/CLK}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {data_out}]
###############################################################################
# Design Rules
###############################################################################
