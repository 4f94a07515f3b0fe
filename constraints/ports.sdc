# Drivers, loads and budgets of the ports. Clocks and case analysis come first.

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set echo_in [get_ports {echo_tdata[*] echo_tvalid echo_tlast}]
set echo_out [get_ports echo_tready]
set image_in [get_ports image_tready]
set image_out [get_ports {image_tdata[*] image_tvalid image_tlast image_tuser}]
set cfg_in [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
                       cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
                        cfg_rresp[*] cfg_rvalid cfg_irq}]
set tap_in [get_ports {tap_tms tap_tdi}]
set tap_out [get_ports {tap_tdo tap_tdo_en}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# TAP, launched and captured on the rising edge of tck
set tck_edge [at_mean_arrival tck]
set_input_delay {*}$tck_edge -max 25.0 $tap_in
set_input_delay {*}$tck_edge -min 0.0 $tap_in
set_output_delay {*}$tck_edge -max 25.0 $tap_out
set_output_delay {*}$tck_edge -min 0.0 $tap_out

if {$sdc_test_mode} {
    # Tester on every other port at 20 MHz
    set clk_edge [at_mean_arrival clk]
    set ctl_edge [at_mean_arrival ctl_clk]
    set tester_in [concat $echo_in $image_in $scan_in]
    if {$sdc_mode eq "capture"} {
        lappend tester_in [get_ports scan_en]
    }
    set_input_delay {*}$clk_edge -max 25.0 $tester_in
    set_input_delay {*}$clk_edge -min 0.0 $tester_in
    set_output_delay {*}$clk_edge -max 25.0 [concat $echo_out $image_out $scan_out]
    set_output_delay {*}$clk_edge -min 0.0 [concat $echo_out $image_out $scan_out]
    set_input_delay {*}$ctl_edge -max 25.0 $cfg_in
    set_input_delay {*}$ctl_edge -min 0.0 $cfg_in
    set_output_delay {*}$ctl_edge -max 25.0 $cfg_out
    set_output_delay {*}$ctl_edge -min 0.0 $cfg_out
} else {
    # Echo port
    set clk_edge [at_mean_arrival clk]
    set_input_delay {*}$clk_edge -max 3.5 $echo_in
    set_input_delay {*}$clk_edge -min 0.0 $echo_in
    set_output_delay {*}$clk_edge -max 3.5 $echo_out
    set_output_delay {*}$clk_edge -min 0.0 $echo_out

    # Image port
    set_input_delay {*}$clk_edge -max 4.0 $image_in
    set_input_delay {*}$clk_edge -min 0.0 $image_in
    set_output_delay {*}$clk_edge -max 4.0 $image_out
    set_output_delay {*}$clk_edge -min 0.0 $image_out

    # AXI4-Lite, against the forwarded clock at its pin
    set_input_delay -clock cfg_aclk -max 8.7 $cfg_in
    set_input_delay -clock cfg_aclk -min 0.0 $cfg_in
    set_output_delay -clock cfg_aclk -max 8.7 $cfg_out
    set_output_delay -clock cfg_aclk -min 0.0 $cfg_out

    # Scan ports, with half the period outside as in shift
    set scan_outside [expr {0.5 * $clk_period}]
    set_input_delay {*}$clk_edge -max $scan_outside $scan_in
    set_input_delay {*}$clk_edge -min 0.0 $scan_in
    set_output_delay {*}$clk_edge -max $scan_outside $scan_out
    set_output_delay {*}$clk_edge -min 0.0 $scan_out
}
