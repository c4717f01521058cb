Shandur-VID runs
================

One row per run that decided something. Slack is at the slow corner in ``func``
(worst setup, with TNS), hold at the fast corner. Overflow is the global
router's total. Area is the cell area from the flow's report, macros included,
with the utilization it gives. A dash means the stage was not reached or the
figure not read.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - t1 (N=9, band 285)
     - c467cc5
     - detailed placement
     - -5.31
     - -1,801
     - -
     - -
     - -
     - 2,659,098 (82%)
   * - t2 (N=9, band 285)
     - 398c68d
     - global route, stopped
     - -1.94 after the tree
     - -
     - -0.01
     - 18,857 after 30 extra passes
     - -
     - 2,669,942
   * - t3 (N=9, band 350)
     - 398c68d
     - global route
     - -
     - -
     - -
     - 1,662
     - -
     - -
   * - t4 (N=7, band 330, CI)
     - 9e2b97e
     - detailed placement
     - -3.64 before repair
     - -1,232
     - -
     - -
     - -
     - 2,619,513 (79%)
   * - t5 (t4 and the tree)
     - 9e2b97e
     - clock tree, repair
     - -1.60
     - -109.8
     - +0.02
     - -
     - -
     - +0.6% hold buffers
   * - t6 (t4 floorplan, held-field bound)
     - 7649746
     - clock tree, repair
     - -1.60 (coefficient readback)
     - -27.4
     - +0.02
     - -
     - -
     - -
   * - t7 (readback registered, ``A_CLK`` on gate nets)
     - ba90163
     - global route, stopped
     - -1.09 (view macro read)
     - -23.3
     - +0.03
     - 6,262 at the 10th pass
     - -
     - -
   * - t8 (70 um channels, read registers at the pins)
     - 004ce47
     - global route, then detailed route
     - -0.10 after the tree, +0.006 after global route repair
     - -0.6
     - +0.03
     - 0
     - see its record
     - 2,693,016 (78%)
   * - t9 (north channel 50 um, no repair at global route)
     - d130124
     - sign-off
     - -9.92 (sign-off)
     - -
     - -0.35 (sign-off)
     - 0
     - 0
     - -
   * - t10 (column gaps 80 um)
     - 15a02f2
     - sign-off
     - -2.77 (sign-off)
     - -110.6
     - -0.19 (sign-off)
     - 0
     - 0
     - 2,692,189 (78%)

   * - f1, f2, f3 (outline trials)
     - 4042bcb
     - global route of the placement
     - -2.03, -2.75, -1.81 at placement
     - -
     - -
     - 83, 3, 288
     - -
     - 3,306,642 to 3,280,199 die
   * - t11 (f2 with the tree)
     - 4042bcb
     - global route, stopped
     - -0.28 after the tree
     - -
     - 0.03
     - 67
     - -
     - 3,307,272 die
   * - t12 (channels 44 and 34 um)
     - 51c664e
     - global route, stopped
     - -0.18 after the tree
     - -
     - 0.03
     - 2,601
     - -
     - 3,326,334 die
   * - t13 (t12, port registers moved)
     - 51c664e
     - global route, stopped
     - -0.16 after the tree
     - -
     - 0.03
     - 4,393
     - -
     - 3,326,334 die
   * - t14 (channels 40 and 30 um, port cells moved)
     - a2d1013
     - global route, stopped
     - -
     - -
     - 0.03
     - 26
     - -
     - 3,307,272 die

   * - t17 (t14, no repair at global route, repair on the routed database)
     - 87be38f
     - sign-off
     - -0.60 (sign-off)
     - -2.72
     - -0.014 (sign-off)
     - 25
     - 0
     - 645,030 cells, 3,307,272 die

   * - release 1.0 (make signoff on a clean checkout)
     - d01401b
     - sign-off, both revisions
     - -1.63 (sign-off); ECO -1.18
     - -9.24; ECO -18.77
     - +0.047; ECO +0.045
     - 21
     - 0
     - 644,448 cells (ECO 647,806), 3,307,272 die

   * - t19 c5 (tree trials, macro leaves of their own)
     - 04446c5
     - clock tree, repair
     - -0.36 after the tree
     - -
     - +0.03 (421 hold buffers)
     - -
     - -
     - -
   * - t20a (timing-driven placement)
     - 04446c5
     - global route
     - -5.79
     - -114.3
     - -
     - 1,857
     - -
     - -
   * - t20b (the other ABC script)
     - 04446c5
     - global route
     - -5.43
     - -756.0
     - -
     - 449
     - -
     - +2.7% synthesized area
   * - t21 r1 (repair on global routes, tree of c5)
     - 1b5d9d0
     - global route, two repair rounds
     - -1.61
     - -10.5
     - -0.55 (global route)
     - 20 before repair
     - -
     - -

   * - release 1.1 candidate (make signoff beside the locked limits, two builds)
     - ca3e611 (base), c328f8f (ECO)
     - sign-off of the base; the ECO stopped at routing (8 shorts)
     - -0.169 (sign-off)
     - -0.345
     - +0.049
     - 20
     - 0
     - 642,920 cells, 3,307,272 die
   * - t23 (leaf buffers moved to their registers at the tree)
     - 4788ced (scratch)
     - clock tree, estimate only
     - -
     - -
     - -
     - -
     - -
     - -
   * - t25 (last-violation stage, two passes, on release 1.1's base)
     - 5986018
     - routed, extracted
     - +0.045 (own extraction)
     - 0
     - +0.031
     - -
     - 0
     - -
   * - release 1.2 (base of t25; ECO on it)
     - 5986018 (flow), f5841d5 (sign-off)
     - sign-off of the base: SIGNOFF PASS
     - +0.049 (sign-off)
     - 0
     - +0.026
     - 20
     - 0
     - 643,504 cells, 3,307,272 die
   * - release 1.3 base (clean build, 7 threads)
     - 3df18e3 to b1e748a (moves in the record)
     - sign-off of the base: SIGNOFF PASS, every database equal to release 1.2's
     - +0.049 (sign-off)
     - 0
     - +0.026
     - 20
     - 0
     - 643,504 cells, 3,307,272 die
   * - e6 (ECO of the new form, scratch clone, 8 threads)
     - 3df18e3
     - routed, last route 40 Metal5 shorts
     - -0.220 (own extraction)
     - -
     - -
     - -
     - 40
     - -
   * - release 1.3 ECO (same build)
     - 8d54f6a, b1e748a (lane), e35a5a4 (last-violation stage)
     - sign-off of the ECO: setup and hold met, 2 pins open
     - +0.050 (sign-off)
     - 0
     - +0.040
     - -
     - 0
     - 646,923 cells, 1.549% changed
   * - c9 (clock gates on earlier tree nets; clock wires estimated and extracted)
     - d10a20d (scratch)
     - clock tree, estimate; routed base, extracted
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.4 base (clean build on a new machine, 7 threads; second clean build beside it)
     - d10a20d
     - sign-off of the base: SIGNOFF PASS, every database equal in both builds but ``5_1_grt.odb``
     - +0.049 (sign-off)
     - 0
     - +0.026
     - 20
     - 0
     - 643,504 cells, 3,307,272 die
   * - release 1.4 ECO (same build, and again in the second clone)
     - d10a20d (lane), 42ae461 (recorded sign-off)
     - sign-off of the ECO: SIGNOFF PASS, both builds equal to ``6_final.odb``
     - +0.045 (sign-off)
     - 0
     - +0.020
     - -
     - 0
     - 646,944 cells, 1.555% changed
   * - release 1.5 base (clean build, 7 threads; ``scan_en`` timed in ``shift``)
     - cb4d996
     - sign-off of the base: SIGNOFF PASS; ``scan_en`` hold +0.085 at the fast corner
     - +0.049 (sign-off)
     - 0
     - +0.026
     - 20
     - 0
     - 643,504 cells, 3,307,272 die
   * - release 1.5 ECO (same build; chains shifted and held to the scan rules)
     - cb4d996
     - sign-off of the ECO: SIGNOFF PASS; scan shift passes, scan rules fail on chain 7
     - +0.045 (sign-off)
     - 0
     - +0.020
     - -
     - 0
     - 646,944 cells, 1.555% changed
   * - e7 base (clean clone, 7 threads)
     - 01166f7
     - sign-off of the base: SIGNOFF PASS, ``6_final.odb`` equal to release 1.5's
     - +0.049 (sign-off)
     - 0
     - +0.026
     - 20
     - 0
     - 643,504 cells, 3,307,272 die
   * - e7 ECO (development build on release 1.5's base, restarted at passes 3
       and 4; new registers in zone order)
     - 01166f7, a7f7ad4 (passes 3 to 5), 1d9befa (passes 4 and 5 again)
     - sign-off of the ECO: SIGNOFF FAIL, 29 passed; hold in ``shift`` -0.032 at three ``pclk`` scan enables, and ``record``; scan rules and scan shift pass
     - +0.027 (sign-off)
     - 0
     - -0.032
     - -
     - 0
     - cell area 6.4706e5 um2, 1.598% changed
   * - e8 ECO (development build on release 1.5's base, one ``make eco``)
     - cf15281
     - sign-off of the ECO: SIGNOFF PASS, 31 passed (record among them); scan rules, scan shift and freeze pass
     - +0.015 (sign-off)
     - 0
     - +0.014
     - -
     - 0
     - 647,120 cells, 1.562% changed
   * - release 1.6 base (clean build, 7 threads)
     - cf15281
     - sign-off of the base: SIGNOFF PASS; 8 more nets routed in the second last-violation pass
     - +0.045 (sign-off)
     - 0
     - +0.025
     - 20
     - 0
     - 643,504 cells, 3,307,272 die
   * - release 1.6 ECO (same build; new registers in zone order)
     - cf15281
     - sign-off of the ECO: SIGNOFF PASS; scan rules, scan shift and freeze pass
     - +0.009 (sign-off)
     - 0
     - +0.022
     - -
     - 0
     - 647,001 cells, 1.542% changed

Records:

- ``t1-first-placement.rst``: the stream request path and the cell count
- ``t2-tree-and-global-route.rst``: the coefficient set select and the band's
  congestion
- ``t4-placement-at-seven.rst``: the placement that CI makes, at seven
  directions on the 330 um band
- ``t5-tree-and-repair.rst``: the tree and repair on t4, and the bound of the
  held APB fields
- ``t6-t8-channels-and-macro-clocks.rst``: coefficient readback, the ring
  ports' channels, macro clocks and repair chains
- ``t9-north-channel.rst``: the first routed sign-off and the north channel
- ``t10-wider-gaps.rst``: the routed block at the 3.60 mm2 outline
- ``t11-t14-outline.rst``: the 3.31 mm2 outline, scan order by zone, ring port
  cells on their macros' pin sides
- ``t15-t17-routing.rst``: global route and the repair on the routed database
- ``exceptions.rst``: endpoints and checks under each timing exception, written
  by ``scripts/exception_count.py``
- ``signoff.csv``: the sign-off record, written by ``signoff run --record``
- ``eco-estimate.rst``: cells that the ECO revision adds
- ``e1-e2-eco-on-t17.rst``: the ECO revision on run t17's database, the antenna
  repair's diode names, and the repair of the patch's nets
- ``e3-e5-eco-guides.rst``: the ECO's route guides from a global route of every
  net, and its second repair round on extracted wires
- ``t18-repair-guides.rst``: the base's route repair with those guides, a trial
  on run t17's routed database
- ``release-1.0.rst``: the release run of both revisions, its wall time,
  verdicts and figures
- ``t19-t21-tree-and-global-repair.rst``: the tree builder's settings, macro
  clock leaves, timing-driven placement, the ABC script, and repair on global
  routes
- ``release-1.1.rst``: the release run of both revisions, the repeat of two
  clean builds, the ECO forms that failed, and the figures
- ``clock_leaves.png``: the clock nets of release 1.1 over the floorplan
- ``t23-t25-last-violations.rst``: leaf buffers at the tree, repair on extracted
  wires alone, and the last-violation stage on the routed base
- ``release-1.2.rst``: the base at SIGNOFF PASS, and the ECO revision on it
- ``release-1.3.rst``: one clean build of both revisions, the base's repeat,
  and the ECO revision in its new form
- ``c9-gate-nets.rst``: clock gates hung on earlier tree nets, and each clock
  wire's delay on the estimate and on extracted wires
- ``release-1.4.rst``: one clean build of both revisions on a new machine, a
  second build of both beside it, and both revisions at SIGNOFF PASS
- ``layout-eco.png``: the ECO revision's GDS, drawn like ``layout.png``
- ``release-1.5.rst``: one clean build of both revisions with ``scan_en`` timed
  in ``shift`` and the ECO revision's chains shifted and held to the scan rules
- ``e6-eco-chain-order.rst``: the ECO's new registers placed in their chains by
  zone, order computed on release 1.5's databases
- ``e7-eco-zone-chains.rst``: the ECO's new registers in zone order to the end
  of the ECO, and a clean build of the base
- ``release-1.6.rst``: one clean build of both revisions with the ECO's new
  registers in zone order, and run e8, a development build of the same ECO
