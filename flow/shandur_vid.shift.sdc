source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.5 [get_clocks pclk]

# SHIFT MODE
# test_mode is static through a test: the tester raises it before the first shift and holds it
# to the end, so it is held here, with the reset synchronizers bypassed. scan_en switches
# between shift and capture while the clocks run, so it is left free and timed (SCAN ENABLE).
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# DETECTOR INPUT AND RESULT OUTPUT
# The neighbouring blocks keep their functional budgets while the chains shift.
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.9 [get_ports det_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports det_*]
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

# CORE CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# APB CHAIN
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# SCAN ENABLE
# scan_en reaches the scan enable of every scan flop and the test enable of every clock gate,
# in both clocks' chains, and the tester changes it 10 ns after each clock's edge at the latest.
# It therefore has that budget against each clock, the second by -add_delay.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 10.0 $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable
set_input_delay {*}$apb_outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_enable
# Each clock's delay on scan_en is timed at the registers and clock gates of that clock. Seen
# from the other clock the same tester change is a crossing, bounded by one shift period,
# with no hold check as for every crossing below.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]

# RESETS
# With test_mode high both resets reach every register directly. The test program holds
# them inactive while the chains shift and changes them only with both clocks stopped, so
# they are constants here rather than exceptions.
set_case_analysis 1 [get_ports {rst_n presetn}]

# CROSSINGS
# No chain mixes the clocks, and the functional crossings keep the bound of functional mode.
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
