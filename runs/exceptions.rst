.. Written by scripts/exception_count.py; do not edit.

.. list-table:: Path exceptions at the slow corner, release 1.5 base database
   :header-rows: 1

   * - Mode
     - Line
     - Exception
     - Endpoints
     - Checks at the endpoints
     - Same-clock paths
   * - func
     - flow/shandur_vid.func.sdc:73
     - ``set_max_delay 8.620 -ignore_clock_latency -from $reset_ports -to $reset_synchronizers``
     - 4
     - recovery 4
     - 0
   * - func
     - flow/shandur_vid.func.sdc:74
     - ``set_false_path -hold -from $reset_ports -to $reset_synchronizers``
     - 4
     - removal 4
     - 0
   * - func
     - flow/shandur_vid.func.sdc:81
     - ``set_max_delay 8.620 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]``
     - 1
     - setup 1
     - 0
   * - func
     - flow/shandur_vid.func.sdc:82
     - ``set_max_delay 8.620 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]``
     - 27
     - setup 27
     - 0
   * - func
     - flow/shandur_vid.func.sdc:83
     - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - 197
     - hold 197
     - 0
   * - func
     - flow/shandur_vid.func.sdc:84
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - 27
     - hold 27
     - 0
   * - func
     - flow/shandur_vid.func.sdc:91
     - ``set_max_delay 17.240 -ignore_clock_latency -through [get_nets {u_control.request_address[*] u_control.request_write u_control.request_write_data[*]}] -to [get_clocks clk]``
     - 196
     - setup 196
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:71
     - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks pclk]``
     - 71
     - setup 71
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:72
     - ``set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]``
     - 3596
     - setup 3596
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:82
     - ``set_max_delay 8.620 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]``
     - 1
     - setup 1
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:83
     - ``set_max_delay 8.620 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]``
     - 27
     - setup 27
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:84
     - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - 3793
     - hold 3793
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:85
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - 98
     - hold 98
     - 0
   * - shift
     - flow/shandur_vid.shift.sdc:92
     - ``set_max_delay 17.240 -ignore_clock_latency -through [get_nets {u_control.request_address[*] u_control.request_write u_control.request_write_data[*]}] -to [get_clocks clk]``
     - 196
     - setup 196
     - 0

Endpoints under any path exception in mode func: 228.
Endpoints under any path exception in mode shift: 3891.
