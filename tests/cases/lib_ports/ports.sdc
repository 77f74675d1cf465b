# ============================================================================
# ports.sdc : port groups of the small model
# ============================================================================

set port_inputs  {}
set port_outputs {}

dict set port_inputs  host  [get_ports {host_req_valid host_req_data[*]}]
dict set port_outputs host  [get_ports {host_rsp_valid}]

foreach {port clock} {rst_core_n clk_core} {
    set_input_delay 0 -clock $clock [get_ports $port]
}
