source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 8.620 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.5 [get_clocks pclk]

# FUNCTIONAL MODE
# Scan shift and the reset bypass are off in functional mode. The flow leaves both free,
# so that repair also sees the shift paths.
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# DETECTOR INPUT
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.9 [get_ports det_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports det_*]

# RESULT OUTPUT
set_output_delay {*}$core_outside -max 3.4 [get_ports res_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports res_*]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# Functional mode keeps the chains' paths timed at a quarter of their clock's period, the
# share that shift mode gives them.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2.155 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.155 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Both resets assert asynchronously and are released through a two-flop synchronizer, so
# their paths into the synchronizers are bounded by one core period and have no removal
# check. In functional mode the bounds name those four flops alone. The flow leaves
# test_mode free, so there the resets also reach every register through the bypass, a
# path of shift mode, where both resets are held inactive.
set reset_ports [get_ports {rst_n presetn}]
if {[info exists ::scan_free]} {
  set_max_delay 8.620 -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports
} else {
  set reset_synchronizers [get_cells {u_control.u_core_reset.*_stage* u_control.u_apb_reset.*_stage*}]
  set_max_delay 8.620 -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
  set_false_path -hold -from $reset_ports -to $reset_synchronizers
}

# APB CROSSINGS
# The request and acknowledge pass two-flop synchronizers, and the held address, data,
# direction, read data and error flag are stable while the request is high. Every path
# between the clocks is therefore bounded by one core period and has no hold check.
set_max_delay 8.620 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.620 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# HELD APB FIELDS
# The core takes the held address, direction and write data only after the request has passed
# both synchronizer stages, at least two core periods after the fields load, and they hold
# while the request is high. Their bound is two core periods. It names the fields' nets,
# because scan replacement rebuilds the flops and would leave a -from on them empty.
set_max_delay 17.240 -ignore_clock_latency -through [get_nets {u_control.request_address[*] u_control.request_write u_control.request_write_data[*]}] -to [get_clocks clk]
