Release 1.0: make signoff on a clean checkout of commit d01401b
===============================================================

Commit d01401b was cloned into an empty folder outside the work tree and built
with one command::

    make signoff SIGNOFF_ARGS=--record

The flow ran at 8 threads (``NUM_CORES``). Each sign-off ran at 7
(``SIGNOFF_CORES``), with the base lane and the ECO lane side by side. Wall
time from start to end was 9,298 s (2 h 35 min). The steps, from
``build/signoff_steps/summary``::

    flow             passed after 4813 s
    eco              passed after 1984 s
    signoff          passed after 2306 s
    views            passed after 189 s
    scan_shift       passed after 23 s
    reset_x          passed after 2 s
    clock_report     FAILED with exit status 1 after 62 s
    check_floorplan  passed after 3 s
    signoff_eco      passed after 2404 s
    views_eco        passed after 95 s
    eco_freeze       passed after 2 s

``make signoff`` exits with status 2 because ``scripts/clock_report.py`` fails
on the R10 and clock-leaf misses that ``signoff/pending`` lists (row
``clock_report``). A ``signoff`` step passes when the command ran; its verdict
is below. ``runs/signoff.csv`` holds the figures that this run recorded for
both revisions.

Verdicts
--------

- ``shandur_vid`` (base): **SIGNOFF OPEN**. 25 checks pass: design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
  parasitics, sdc, constrained, exceptions and goals. Slack, clocks and
  electrical are open. Not applicable: frozen, rebuilt, levels, faults, record
  (recorded, not compared) and lock. The command found no locked limits next
  to the clone, so it compared nothing. In the work tree the same limits file
  passes ``signoff run signoff/shandur_vid.toml --only lock`` (2 of 2 items,
  run after the release).
- ``shandur_vid-eco``: **SIGNOFF OPEN**. 26 checks pass, the base's 25 and
  frozen. Slack, clocks and electrical are open. Lock, rebuilt, levels, faults
  and record are not applicable, as for the base.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ECO revision
   * - setup, slow corner (func)
     - -1.628 ns on 29 endpoints
     - -1.177 ns on 25 endpoints
   * - setup, typical and fast
     - +1.77 ns, +2.75 ns
     - +1.76 ns, +2.74 ns
   * - hold, worst corner (fast)
     - +0.047 ns
     - +0.045 ns
   * - slew, capacitance pins over (slow)
     - 0, 17
     - 0, 17
   * - clock slew (typical)
     - 1,061 ps on 29 pins
     - 1,062 ps on 29 pins
   * - bench throughput, latency
     - 1.0 sample per cycle, 12 cycles
     - 1.0 sample per cycle, 12 cycles
   * - coverage, mutants
     - 100% lines, 99.5% branches; 100% and 100%
     - the same
   * - synthesized cells, registers
     - 39,451, 3,618
     - 39,164, 3,634
   * - die, cell area
     - 2,521.44 x 1,311.66 um, 644,448 um2
     - the same outline, 647,806 um2
   * - wire length, vias
     - 2,912,880 um, 301,387
     - 2,959,477 um, 305,983
   * - power, IR drop
     - 33.70 mW, 0.116% (1.39 mV)
     - 33.90 mW, 0.116%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - ECO cells (frozen check)
     - -
     - 604 added, 330 removed, 20 resized, 17 moved, 1,883 nets rerouted;
       1.574% of 39,451 (goal 2%)

The ECO stage reported ``ECO: 614 cells added, 330 swept, 1193 nets rerouted, 0
antenna nets left, 1533 s``. Its second repair round buffered 4 drivers and
rerouted 60 nets. The patch cut from the revision's synthesis has 530 gates
and 16 registers and rewires 135 pins. It was proved equal to the revision at
11,656 points before it was applied.

Own scripts
-----------

- ``scripts/scan_shift.py``: all nine chains shift (3,618 registers; chains of
  443 or 444 on ``clk``, 71 on ``pclk``).
- ``scripts/reset_x.sh``: RESET-X PASS.
- ``scripts/check_floorplan.py``: all floorplan and scan checks pass;
  utilization 51.0% at the start, band density 64.0%.
- ``scripts/clock_report.py``: R9 passes (1,007 free sink places near the
  tracker). R10 fails on 8 macros at the slow corner and 4 at the fast, worst
  0.364 ns for 0.3. ``clk`` skew is 1.061 ns at the slow corner and 0.670 ns at
  the fast; insertion is 2.27 to 3.33 ns at the slow corner. 43 clock nets join
  cells on both sides of a stack. Utilization is 51.0% at the start and 63.9%
  in the final database.
- ``scripts/eco_freeze.py``: 1,242 clock cells unchanged, 16 new registers on
  existing leaves, 0 problems.
- Views: GDS, LEF, netlist, Liberty and SPEF at three corners and both SDCs
  for each revision, and the corner check passed for both.

Against run t17
---------------

The rebuild does not repeat run t17 (commit 87be38f), although the base's flow
scripts and settings are unchanged and both ran at 8 threads. Synthesis and
placement match, and the log of the clock-tree stage first differs where the
macro clock pins are joined to leaves (``u_coef1``'s ``A_CLK`` on
``clknet_leaf_152_clk_regs`` here, ``clknet_leaf_201_clk_regs`` in t17). Global
route overflow was 21 here, against 25 in t17. The route repair then ended at
-1.63 ns in its own report, against -1.02 ns, and sign-off reads -1.628 ns
against t17's -0.599 ns. Hold now passes (t17: -0.014 ns), and slew misses fell
from 3 to 0. The cause of the difference in the tree was not found, and the
README's figures are this run's.
