# ============================================================================
# ports.sdc : port drive, load and budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set port_inputs  {}
set port_outputs {}

dict set port_inputs  host  [get_ports {host_req_valid host_req_data[*] host_req_hdr[*] host_rsp_ready}]
dict set port_outputs host  [get_ports {host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_hdr[*]}]

dict set port_inputs  dram  [get_ports {dram_req_ready dram_rsp_valid dram_rsp_data[*]}]
dict set port_outputs dram  [get_ports {dram_req_valid dram_req_write dram_req_addr[*] dram_req_data[*] dram_rsp_ready}]

dict set port_inputs  media [get_ports {media_req_ready media_rsp_valid media_rsp_ack media_rsp_tag[*] media_rsp_data[*]}]
dict set port_outputs media [get_ports {media_req_valid media_req_write media_req_addr[*] media_req_tag[*] media_req_data[*] media_rsp_ready}]

dict set port_inputs  apb   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
dict set port_outputs apb   [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

dict set port_inputs  scan  [get_ports {scan_en scan_in[*]}]
dict set port_outputs scan  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival of their clock at the slice's
# registers, not from the clock pin. The top level must launch and capture
# every port at that point, about 280 ps (at most 350 ps) after the pin.
source /opt/signoff/sdc.tcl

# Scan ports are timed on clk_core, the reference clock. All four trees
# are built to one insertion delay, so in shift mode, with the clocks in
# phase, clk_core stands for the clock of any chain. In shift mode every
# port takes the tester's budget on its own clock.
# Interface, clock, input min and max, output min and max
if {$sdc_mode eq "func"} {
    set budgets {
        host   clk_link     40   450   -30   450
        dram   clk_core     40   470   -30   530
        media  clk_media    60  1060   -40   940
        apb    pclk          0  5000     0  5000
        scan   clk_core      0  3000     0  3000
    }
} else {
    set budgets {
        host   clk_link      0  3000     0  3000
        dram   clk_core      0  3000     0  3000
        media  clk_media     0  3000     0  3000
        apb    pclk          0  3000     0  3000
        scan   clk_core      0  3000     0  3000
    }
}

foreach {interface clock input_min input_max output_min output_max} $budgets {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -min $input_min  [dict get $port_inputs $interface]
    set_input_delay  {*}$outside -max $input_max  [dict get $port_inputs $interface]
    set_output_delay {*}$outside -min $output_min [dict get $port_outputs $interface]
    set_output_delay {*}$outside -max $output_max [dict get $port_outputs $interface]
}

# Each reset pin takes the tester's budget on the clock of its own domain.
# In functional mode the pins are asynchronous and the crossing bounds
# hold them.
foreach {port clock} {rst_core_n clk_core rst_media_n clk_media rst_link_n clk_link rst_apb_n pclk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0    [get_ports $port]
    set_input_delay {*}$outside -max 3000 [get_ports $port]
}
