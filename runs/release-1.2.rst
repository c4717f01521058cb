Release 1.2: the base at SIGNOFF PASS, the ECO revision rebuilt
================================================================

Release 1.2 is release 1.1's base with a last-violation stage after the route
repair (``runs/t23-t25-last-violations.rst``), and its ECO revision, whose last
router violations are now routed again in a session of their own.

Build
-----

The build ran in build A of release 1.1 (a clean clone of commit ca3e611 beside
the locked limits, ``runs/release-1.1.rst``), moved to commit 5986018 and then
f5841d5, with ``make signoff SIGNOFF_ARGS=--record`` at the pinned 7 threads.
The flow's stamps hash the content of every stage's inputs; between ca3e611 and
5986018 only the new ``fix`` stamp changed, so synthesis through the route
repair are release 1.1's, and the databases up to ``5_2_route_repair.odb`` are
the ones whose SHA-1 the two clean builds of release 1.1 shared. ``make`` then
ran the last-violation stage in two passes (1,667 s, ``flow`` step of a run at
5986018), fill, the final report and the GDS. Commit f5841d5 differs from
5986018 only in ``flow/handoff.mk`` (``make signoff`` now stops after a failed
flow step) and ``signoff/pending``.

Two runs before it were stopped: one at commit 4788ced whose stage rerouted
within the editing session (t24), and one at 52183f5 whose stage stopped on a
Tcl error (a variable read inside a procedure). The second had gone on from
its failed flow step to both lanes on the older database, which is why
``make signoff`` now stops there. Its left-over sign-off folder made the base
lane's ``signoff`` step of the final run fail at once::

    flow             passed after 160 s
    signoff          FAILED with exit status 2 after 1 s
    views            passed after 219 s
    scan_shift       passed after 22 s
    reset_x          passed after 3 s
    clock_report     FAILED with exit status 1 after 65 s
    check_floorplan  passed after 3 s

The sign-off folder was removed and the base's sign-off was run again with the
lane's own command (``signoff run signoff/shandur_vid.toml -j 7 --out
build/signoff --record``) at commit f5841d5, whose pending list no longer has
the base's slack, electrical and clocks rows (an earlier start of the same run
said that nothing failed under them). It passed after 2,818 s.

Base revision
-------------

``shandur_vid``: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable (record: 15 figures written to
``runs/signoff.csv``)::

    SIGNOFF PASS shandur_vid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup, slow corner (func)
     - +0.049 ns, met (``det_row_start`` to ``u_ingress.position[11]``)
     - -0.169 ns on 5 of 9,340 endpoints
   * - setup, typical and fast (func); shift mode
     - +1.74 ns, +2.71 ns; +4.58 ns slow, met at every corner
     - +1.71 ns, +2.69 ns; met
   * - hold, worst corner (fast)
     - +0.026 ns (a scan input of ``u_ring_b0_g1.read_data[6]``)
     - +0.049 ns
   * - slew, capacitance and fanout pins over (every corner)
     - 0, 0, 0 (worst capacitance ``hold9310/X`` 296.4 fF for 300)
     - 0, 2, 0
   * - register clock pin slew (typical)
     - 101.2 ps worst, 0 of 3,619 over 150
     - 280.5 ps on 18 pins
   * - port skew, slow: ``clk`` / ``pclk``
     - 0.174 / 0.217 ns (limits 0.5 / 0.6)
     - 0.189 / 0.098 ns
   * - ``clk`` skew slow / fast (own script, extracted)
     - 1.120 / 0.625 ns
     - 1.087 / 0.589 ns
   * - R10 worst, misses (own script)
     - 0.475 ns; 8 macros slow, 2 fast
     - 0.475 ns; 7 macros slow, 2 fast
   * - clock nets across a stack
     - 36
     - 35
   * - synthesized cells; cell area
     - 38,851; 643,504 um2
     - 38,851; 642,920 um2
   * - wire length
     - 2,974,710 um
     - 2,975,070 um
   * - power, IR drop
     - 33.78 mW, 0.153% (1.84 mV, VSS)
     - 33.76 mW, 0.13%
   * - DRC, LVS, router violations, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The last-violation stage's two passes, from its own reports (``routed`` lines
read on a fresh extraction of each pass's result)::

    pass 1 before  slow max -0.169 | fast min  0.041 | setup endpoints 20 | cap 2 | slow clock leaves 8
    pass 1 routed  slow max  0.046 | fast min -0.099 | setup endpoints 0 | hold endpoints 18 | slew 0 | cap 0
    pass 2 routed  slow max  0.045 | fast min  0.031 | setup endpoints 0 | hold endpoints 0 | slew 0 | cap 0

The sign-off then ran on the base once more with the release bars
(``signoff run signoff/shandur_vid.toml -j 7 --out build/signoff-release
--release``, at commit 9e59e35 with the figures of ``runs/signoff.csv`` as
committed in 415756e), where nothing may be open and the record check compares
the figures with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shandur_vid: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off read +0.049 ns and +0.026 ns on its own extraction. The stage moved the
buffers of 8 slow clock leaves to their registers (four ``pclk`` leaves of the
APB registers at the north edge, 411 to 563 um), resized one register, put a
buf_8 at the ``scan_in[8]`` port and beside three weak drivers on failing paths,
upsized 7 cells and added hold buffers in pass 2.

Own scripts
-----------

- ``scripts/scan_shift.py``: SCAN PASS, 3,619 scan flops on nine chains (443
  or 444 on ``clk``, 71 on ``pclk``).
- ``scripts/reset_x.sh``: RESET-X PASS.
- ``scripts/check_floorplan.py``: every check passes; utilization 50.4% at
  the start, band density 63.2%.
- ``scripts/clock_report.py`` on the hand-off SPEF: fails on R10 and on clock
  nets across the stacks. ``clk`` skew 1.120 ns slow (ungated registers
  0.671 ns, gated 2.004 to 3.124 ns), 0.625 ns fast. R10 fails on
  u_ring_b0_g1, b0_g2, b0_g3, b1_g0, b1_g2, b1_g3, b2_g2 and b2_g3 at the slow
  corner and on b1_g2 and b1_g3 at the fast, worst u_ring_b0_g3 at 0.475 ns.
  u_ring_b0_g1 is new (0.449 ns): its port registers' leaf is among those that
  the stage moved. The ring ports' output gates hang at leaf level, their CLK
  arriving at up to 2.45 ns, with a gated subtree of about 0.6 ns below them,
  so their capture registers arrive at up to 3.12 ns. R9 passes. 36 clock nets
  join cells on both sides of a stack. Utilization 63.9% final.
- Views: GDS, LEF, netlist, Liberty and SPEF at three corners, one session a
  corner, and both SDCs; the corner check passed.

``runs/layout.png`` is drawn from this run's GDS.

ECO revision
------------

``make eco`` ran in the ECO lane of the same ``make signoff`` (commit 5986018's
ECO files: release 1.0's patch, new registers on the peer leaf whose buffer is
nearest, the last route in a session of its own), on the base above:

- The patch was cut and proved equal to the revision; 716 cells added, 310
  swept, 1,373 nets rerouted (``eco.tcl``, 3,934 s beside the base's
  sign-off).
- The router's last report had 27 violations on 2 signal nets;
  ``eco_finish.tcl`` routed them again in a new session and ended with 0
  violations and 0 antenna nets::

      [INFO FLW-0956] .../6_0_eco_routed_drc.rpt: 27 violations on 2 signal nets.
      [INFO FLW-0962] Routed 2 nets of 27 violations again: 0 violations left.
      [INFO FLW-0963] ECO finished: 0 antenna nets left.

- Then the lane's ``make eco`` failed after 4,970 s: under the lanes' ``make
  -j2`` the ECO's report and GDS targets ran side by side, and the GDS merge
  read ``6_final.def`` before the report had written it
  (``Unable to open file ... 6_final.def``). The GDS was written afterwards by
  the same flow target (``do-gds``) on the finished report. The two targets now
  run one after the other (commit 85f0718).
- The lane went on to the ECO's sign-off before that GDS existed, so its DRC and
  LVS had no GDS; that run is not counted. The lane's views and freeze check
  passed (``scripts/eco_freeze.py``: 1,252 clock cells, 16 new registers, 0
  problems). The ECO's sign-off was run again by hand with the lane's command
  (``signoff run signoff/shandur_vid-eco.toml -j 7 --out build/signoff-eco
  --record``) at commit 9e59e35, whose pending list has the ECO rows of this
  revision.

``shandur_vid-eco``: **SIGNOFF OPEN**, 28 checks passed (lock, equivalence,
frozen, goals, DRC, LVS, routing, antenna, bench, gatesim and clocks among
them); slack and electrical open; rebuilt, levels, faults and record not
applicable::

    SIGNOFF OPEN shandur_vid-eco (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 ECO
     - Release 1.0 ECO (on its own base)
   * - setup, slow corner (func)
     - -1.695 ns on 21 of 9,372 endpoints, -25.63 ns in all, worst
       ``u_datapath.margin_local[1]`` to
       ``u_datapath.u_direction_tracker.winner_s2[18]``
     - -1.177 ns on 25 endpoints
   * - setup, typical and fast; shift mode
     - +1.69 ns, +2.68 ns; met
     - +1.76 ns, +2.74 ns
   * - hold, fast
     - +0.033 ns
     - +0.045 ns
   * - capacitance pins over, slow
     - 2: ``fanout9604/X`` 336 fF and ``u_ring_b0_g0.read_data[6]/Q``
       305.8 fF, both for 300
     - 17
   * - clock pin slew, port skew
     - pass
     - 1,062 ps on 29 pins
   * - ECO cells added and moved (goal 2%)
     - 1.874% of 38,851
     - 1.574% of 39,451
   * - freeze (``scripts/eco_freeze.py``)
     - 1,252 clock cells unchanged, 16 new registers on existing leaves
     - 1,242, 16
   * - synthesized cells; power
     - 39,416; 34.00 mW
     - 39,164; 33.90 mW

The worst path is the patch's own: the margin addition and its qualification
against the penalty, which release 1.0's patch places in the tracker's S1 score
path ahead of the base's cost compare. The two capacitance misses are on nets
that the ECO rerouted; the base's last-violation stage does not run on the ECO,
whose clock tree and cell places are frozen.

Release 1.1's third form of the patch (commit 22eff6b: the maximum and the
flag registered where TRACK is written, every new register resetting to 0) was
run again on this base in build B, with the same ECO files and the patch file
of 22eff6b, at 7 threads beside the sign-offs above. The patch was cut and
proved equal to the revision at 11,662 points (519 gates, 18 registers, 315
gates swept). Its first reroute of 1,186 nets ended its detailed route with 10
violations, 18 after the first antenna round and 26 in the detailed route after
the second. The run was stopped there (the session's time was needed for the
records), before its second repair round, its last route in a session of its
own and any report, so it gives no timing figure and no verdict on whether the
new session would have cleared those violations.

Views of both revisions were written in this build (``make views``; the ECO's
with ``VIEW_VARIANT=eco``), one session a corner; the corner checks passed.
