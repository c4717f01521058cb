Run t9: the north channel and the first routed sign-off
=======================================================

Run t8 (commit 004ce47) was routed by the flow with no router violations and
no antenna violations, and the whole sign-off ran on it. Its setup at the slow
corner missed by 7.32 ns on one path::

    fail setup/func/slow_1p08V_125C: -7.3187 ns, u_datapath.u_direction_cost.cost_s1[48]$_DFF_PN0_/Q
         to u_datapath.u_motion_blend.excess_s2[9]$_DFF_PN0_/D; 305 of 9128 endpoints miss
    1  536.5593   10.2500    7.6717   16.0803 ^ _43213_/Y (sg13g2_nor3_1)

The register stood in the north channel (y = 1,342 um) and its driver in the
band (y = 900 um). The routed net ran 2,114 um, west through the strip and back
along the channel, because the gap beside it was full. The placer had moved 24
band registers (motion blend and the local configuration copies) into the
70 um north channel, since its wire model does not see that only Metal5 crosses
a macro. Sign-off also listed hold misses at the view macros' mask pins
(-0.126 ns at the slow corner, 44 endpoints), 160 pins over their capacitance
limit, and two clock pins with a slew of 335 ps at the typical corner on a
1.7 mm clock net that crossed the north stack.

Trials from floorplan to global route, 6 to 7 threads each, with a placer target
density of 0.65 in place of 0.60:

.. list-table::
   :header-rows: 1

   * - North channel
     - Band registers in the north channel
     - Setup after the tree (ns)
     - Global route
   * - 40 um (v1)
     - 0
     - -0.15
     - 112 overflow after 30 passes, all at the gap west of the middle column,
       where the APB bus meets the bridge
   * - 50 um (v3, kept)
     - 0
     - -0.14
     - no overflow after 23 passes
   * - 60 um (v4, stopped)
     - 17
     - -0.08
     - not run
   * - 70 um (v2, stopped)
     - 24
     - -0.49
     - not run

A scripted repair on the routed database was also tried: extraction at both
corners, repair of design, setup and hold, and detailed routing of the touched
nets. On t8 it brought setup from -7.32 ns to -0.64 ns and hold to +0.05 ns at
the extracted corners, but the router could not read back its own off-grid
accesses to macro and port pins (86 DRT-1010 errors, "non-orthogonal wire").
With every net on such a pin routed again, its first pass reported 243,211
violations and it was stopped. That repair is not part of the flow.
