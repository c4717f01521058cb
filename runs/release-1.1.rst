Release 1.1 candidate: make signoff on clean checkouts beside the locked limits
===============================================================================

Two clean clones of commit ca3e611 were made beside the locked limits, so that
sign-off compares them. Build A ran ``make signoff SIGNOFF_ARGS=--record``, and
build B ran ``make final`` and ``make eco`` at the same time, at the pinned 7
threads. The base revision of both comes from commit ca3e611.

The ECO step of that commit failed in both builds, and so did two changed
patches and release 1.0's patch, run again in both clones at commit c328f8f
(see ECO revision). That commit differs from ca3e611 only in
``eco/margin_tie_rule.patch``, the specification's ECO section and run
records. The base's flow, RTL, constraints and sign-off configuration are the
same in both, and ``make`` kept the base's results, since no stage input
changed. Release 1.1 is not complete: it has a base revision, built from
c328f8f as from ca3e611, and no ECO revision.

Steps
-----

From ``build/signoff_steps/summary`` of build A (the ECO lane's four lines
appear three times, for ca3e611, e6e9fe5 and c328f8f, all failed, and the last
set is shown; the lane of 22eff6b was stopped before it ended)::

    flow             passed after 6103 s
    signoff          passed after 2328 s
    views            passed after 136 s
    scan_shift       passed after 21 s
    reset_x          passed after 3 s
    clock_report     FAILED with exit status 1 after 62 s
    check_floorplan  passed after 2 s
    eco              FAILED with exit status 2 after 2599 s
    signoff_eco      FAILED with exit status 2 after 1 s
    views_eco        FAILED with exit status 2 after 0 s
    eco_freeze       FAILED with exit status 2 after 1 s

``make signoff`` exits with status 2, because ``scripts/clock_report.py``
fails on the skew, R10 and stack targets and because the ECO steps failed. The flow took 6,103 s: 6.5 minutes to the tree, 11 for global route and
its two repair rounds, 31 for detailed routing, 50 for three rounds of repair
on the routed database (its own report below) and 3 for fill and the final
report.

The repair on the routed database, from the flow's own report::

    before    slow max -2.742  -646.68 | ... | endpoints 1072 347 | slew 188 | cap 58
    estimate1 slow max  0.084     0.00 | ... | endpoints 0 0 | slew 0 | cap 2
    routed1   slow max -5.102  -307.84 | ... | endpoints 171 0 | slew 27 | cap 16
    estimate2 slow max -0.042    -0.04 | ... | endpoints 1 0 | slew 0 | cap 3
    routed2   slow max -0.685    -6.21 | ... | endpoints 26 0 | slew 12 | cap 3
    estimate3 slow max -0.038    -0.07 | ... | endpoints 2 0 | slew 0 | cap 2
    routed3   slow max -0.169    -1.53 | ... | endpoints 20 0 | slew 0 | cap 2

Repeat
------

Every stage database of the base in the two builds was compared by SHA-1. All
are identical but ``5_1_grt.odb``, from synthesis (``1_synth.odb``
ba3edf70d351fb0c) through the tree (``4_1_cts.odb`` 80be4b2bf01fd734), the
detailed route (``5_2_route.odb`` ead14d900df7c8c7), the repaired route
(``5_2_route_repair.odb`` f9af46adf6777676) and the final database
(``6_final.odb`` 36bb14d622eeef93). The two ``5_1_grt.odb`` files differ by 96
bytes in size. Their netlists, placements and all 365,561 route guides were
read back and are identical (one hash over names, masters, locations and
connections, another over every net's guides), and the detailed route made
from them is byte for byte the same. Both builds' repair reports at global
route and on the routed database are identical line for line. What the 96 bytes
hold was not found. The ECO lane's repeat is given under ECO revision.

Base revision
-------------

``shandur_vid``: **SIGNOFF OPEN**, 26 checks pass: lock (the limits were
compared and pass), design, size, structure, antenna, crossings, equiv,
placement, grid, bench, parasitics, corners, constrained, exceptions, sdc,
coverage, macros, power, routing, gatesim, ir, mutants, rtl, lvs, drc and goals.
Slack, clocks and electrical are open. Frozen, rebuilt, levels, faults and
record are not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup, slow corner (func)
     - -0.169 ns on 5 of 9,340 endpoints, -0.345 ns in all
     - -1.628 ns on 29 endpoints
   * - setup, typical and fast (func); shift mode
     - +1.71 ns, +2.69 ns; met at every corner (+4.55 ns slow)
     - +1.77 ns, +2.75 ns
   * - hold, worst corner (fast)
     - +0.049 ns
     - +0.047 ns
   * - slew, capacitance and fanout pins over (slow)
     - 0, 2, 0
     - 0, 17, 0
   * - clock pin slew (typical)
     - 280.5 ps on 18 pins
     - 1,061 ps on 29 pins
   * - ``clk`` skew slow / fast (own script, extracted)
     - 1.087 / 0.589 ns
     - 1.061 / 0.670 ns
   * - R10 worst, misses (own script)
     - 0.475 ns; 7 macros slow, 2 fast
     - 0.364 ns; 8 slow, 4 fast
   * - clock nets across a stack
     - 35
     - 43
   * - hold buffers after the tree
     - 422
     - 1,419 (in its clean rebuild)
   * - synthesized cells, cell area
     - 38,851, 642,920 um2
     - 39,451, 644,448 um2
   * - wire length
     - 2,975,070 um
     - 2,912,880 um
   * - power, IR drop
     - 33.76 mW, 0.13% (1.51 mV)
     - 33.70 mW, 0.116%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The worst setup path runs from the row window's centre row register to the cost
array's candidate register, and the 5 endpoints miss by 0.345 ns in all. The two
capacitance misses are the ``scan_in[8]`` port net (641.9 fF for 600), which runs
from the north edge to the ``pclk`` chain's first register among the held APB
fields in the band, and ``u_ring_b0_g0.read_data[4]/Q`` (301.9 fF for 300). The
18 slow clock pins are ``pclk`` registers of the held fields, worst
``u_control.u_bridge.request_write_data[0]`` at 280.5 ps, on the branch of the
``pclk`` tree that crosses the north stack (design review C7).

Own scripts
-----------

- ``scripts/scan_shift.py``: SCAN PASS, 3,619 scan flops on nine chains (443
  or 444 on ``clk``, 71 on ``pclk``).
- ``scripts/reset_x.sh``: RESET-X PASS.
- ``scripts/check_floorplan.py``: every check passes; utilization 50.4% at
  the start, band density 63.2%, 3 chain links across a stack.
- ``scripts/clock_report.py`` on the hand-off SPEF: fails. ``clk`` skew
  1.087 ns slow (ungated registers 0.670 ns, gated 2.037 to 3.124 ns), 0.589 ns
  fast; insertion 2.04 to 3.12 ns slow. R10 fails on u_ring_b0_g2, b0_g3,
  b1_g0, b1_g2, b1_g3, b2_g2 and b2_g3 at the slow corner and on b1_g2 and b1_g3
  at the fast, worst u_ring_b0_g3 at 0.475 ns: ``A_CLK`` arrives at 2.64 ns and
  the port's read registers behind its output gate up to 3.11 ns. R9 passes.
  35 clock nets join cells on both sides of a stack. Utilization 63.8% final.
- Views: GDS, LEF, netlist, Liberty and SPEF at three corners, one session a
  corner, and both SDCs; the corner check passed.

``runs/layout.png`` is drawn from this run's GDS and ``runs/clock_leaves.png``
from its final database (``scripts/placement_picture.py --clocks``: leaf nets
blue, the rest of the tree red, each drawn from driver to load). The red trunk
nets that cross the stacks at arbitrary x are those of design review C2.

ECO revision
------------

The ECO was meant to take ``max(penalty, margin)`` and the tie flag out of the
tracker's S1 score path, where release 1.0's ECO missed setup by 1.177 ns. Three
forms were tried in both builds, and none gave a revision:

- The band's copy of the penalty loading the maximum from a comparator, and a
  new flag register (commit ca3e611). ``eco_diff`` proved its matches but left
  the copy register's D different at 8 points
  (``still different register u_datapath.penalty_local[0]$_DFF_PN0_ D``).
- The maximum and the flag registered where TRACK is written, and the copies
  loading them (commit e6e9fe5). The copies were patched, but the two new
  registers that reset to 1 were not (``track_offset[4]``, ``track_tie``): the
  script adds a plain scan flop, where a register that resets to 1 is built
  from one with its D and Q inverted.
- The same with every new register resetting to 0 (commit 22eff6b). The patch
  was cut (519 gates, 18 registers) and proved equal at 11,662 points, but the
  rerouting ended its first detailed route with 15 shorts on Metal5 against the
  macro grid's straps over N1, on ``clknet_leaf_118_clk_regs`` and an ECO net.
  A new register in ``u_regs`` had joined that clock leaf across the north
  stack, so the leaf was routed over the macro. After the antenna repair the
  count rose to 36, and the run was stopped.

The patch is back to release 1.0's form at commit c328f8f. That ECO failed
too, in both builds alike. The patch was cut and proved equal to the revision
at 11,658 points (604 gates, 16 registers, 136 pins rewired, 310 gates swept),
1,336 nets were rerouted, the antenna repair and the second repair round ran,
and 118 nets were rerouted again. The step then stopped::

    [ERROR FLW-0977] The ECO ends with 8 routing violations or unrouted nets, see 6_0_eco_drc.rpt and 6_0_eco_2_drc.rpt.

All eight are shorts on Metal5 between one rerouted base net (``_09106_``) and
the ``VDD`` and ``VSS`` straps of the macro grid along the bottom edge of N2,
from x = 647 to 747 um at y = 880 to 886 um. Release 1.0's ECO routed clean on
its own base. A trial on build B's failed ECO database (``6_0_eco-failed.odb``)
marked that one net as changed and ran ``eco_route_reroute`` once more, with the
same guides among all nets and router settings::

    [INFO FLW-0950] Rerouting 1 nets whose pins changed.
    ECOFIX rerouted _09106_ violations 0 antenna 0

The trial's database went no further (no fill, report, GDS or sign-off). The
same step was then put in ``eco.tcl`` (commit 3832d39) for the signal nets of
the last router report, and the ECO was run again in both clones. It rerouted
``_09106_`` and still ended with the same 8 shorts
(``[ERROR FLW-0977] The ECO ends with 8 routing violations``), in both builds
alike, so the step was reverted. The trial's fresh session, which read the
written database, is what differs, and why it matters was not found.

There is therefore no ECO revision of release 1.1: no ECO sign-off, views or
freeze check ran, and the ECO figures in ``runs/signoff.csv`` remain release
1.0's. Both builds gave the same patch (``eco_patch.tcl`` SHA-1
26001ab8edd90b63) and the same router report of the second round (SHA-1
b996b5462aad70bb).
