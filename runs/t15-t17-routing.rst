Runs t15 to t17: global route and repair on the routed database
===============================================================

Run t14's global route left 26 overflows, and the flow's incremental route after
its repair then ran without end, as on t11. We tried three things:

- t15 moved the APB bridge's cells into the north channel as well, so that the
  pclk tree stayed on one side of the stack. The router then dropped the clock
  nets' double-width rule one net at a time, each after thirty more passes, and
  was stopped.
- t16 built the tree without that rule and caught the incremental route's
  error. The overflow rose to 1,222 (568 on Metal3 in the north channel), and
  catching GRT-0116 left no route for antenna repair (GRT-0045). The bridge
  stays where the placer puts it.
- t17 kept the tree without the rule, turned repair at global route off and
  skipped the empty incremental route around power recovery, and moved antenna
  repair after detailed routing (at global route one round took 12 minutes).
  Global route ended with 25 overflows and detailed routing with 0 violations.

``route_repair.tcl`` then repaired the routed database in three rounds, each
extraction in a session of its own (extraction rewrites the wires so that the
router reads its own pin accesses as diagonal, DRT-1010). Its own summary::

    before    slow max -6.247  -627.70 | ... fast min -0.526 -29.51 | endpoints 1055 327 | slew 1145 | cap 160
    routed1   slow max -2.514  -146.81 | ... fast min  0.000   0.00 | endpoints  219   0 | slew   55 | cap  35
    routed2   slow max -1.053   -18.21 | ... fast min -0.001  -0.00 | endpoints   79   4 | slew   22 | cap  20
    routed3   slow max -1.024  -142.85 | ... fast min  0.000   0.00 | endpoints  430   0 | slew    3 | cap  15
    rerouted 1948 nets | antenna nets 0 | routing violations 0 | 1888 s

The whole sign-off of t17 (commit 87be38f, 35 minutes) ended SIGNOFF OPEN with
26 checks passing, DRC 0 and LVS clean::

    fail setup/func/slow_1p08V_125C: -0.59896 ns, u_datapath.slope_local[0]$_DFF_PN0_/Q
         to u_datapath.u_motion_blend.factor_s3[0]$_DFF_PN0_/D; 6 of 9338 endpoints miss, by 2.72 ns in all
    fail hold/func/fast_1p32V_m40C: -0.014289 ns, u_ring_b0_g2.macro_data[0]$_DFFE_PP_/Q
         to u_ring_b0_g2.u_sram.u_macro/A_DIN[0]; 4 of 9335 endpoints miss
    fail slew/func/typ_1p20V_25C: 1202.1 ps (at most 150), u_ring_b1_g2.macro_write$_DFF_P_/CLK; 29 of 3618 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - t10 (sign-off)
     - t17 (sign-off)
   * - die (um2)
     - 3,601,348
     - 3,307,272
   * - setup, slow corner (ns)
     - -2.77 (188 endpoints)
     - -0.60 (6)
   * - hold, worst (ns)
     - -0.19
     - -0.014 (4)
   * - slew and capacitance misses, slow corner
     - 202, 114
     - 3, 15
   * - clock slew over 150 ps
     - 1 pin, 176 ps
     - 29 pins, 1,202 ps
   * - excepted endpoints
     - 6,816 of 22,470
     - 1,296 of 19,890

The clock slew grew because the tree lost its double-width rule and because 18
clock nets still join cells on both sides of a stack (``scripts/clock_report.py``).
The ECO script stopped with a segmentation fault in its first antenna repair
round on t17's database; it was not run again.
