Release 1.5: scan in the sign-off of both revisions
===================================================

Release 1.5 is release 1.4's layout, built again from a clean clone, with two
changes to the sign-off (commit cb4d996):

- In ``shift`` the constraints hold only ``test_mode`` at 1. ``scan_en`` is
  free, with an input delay of 10 ns (0 ns least) against each of ``clk`` and
  ``pclk``. Its paths from one clock's delay to the other clock's registers are
  bounded by one shift period (40 ns), with no hold check as for every other
  crossing. Shift, capture and the switch between them are therefore timed at
  every corner, at the scan enable of every scan flop and the test enable of
  every clock gate. ``test_mode`` lost its 10 ns budget, in the sign-off
  configuration and in the notes.
- The ECO lane of ``make signoff`` now shifts the ECO revision's chains
  (``scripts/scan_shift.py`` on its ``6_final.odb``, step ``eco_scan_shift``)
  and holds them to the scan rules (``scripts/check_floorplan.py --only
  scan``, step ``eco_scan_rules``).

The flow's own constraints did not change, so the layout is release 1.4's.

Build
-----

A clean clone of commit cb4d996 beside the locked limits, its ``build`` a link
to an empty cache folder, ran ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
at the pinned 7 threads, from start to end with no hand step. Beside it ran
``.ci/run`` on a clean clone of the same commit (passed, 442 s) during the
flow's first minutes, and, during the two lanes, the own timing sessions,
``scripts/exception_count.py`` and the hand runs of the scan scripts below,
each reading this build's databases into folders of its own.

Step times (``build/signoff_steps/summary``)::

    flow             passed after 6663 s
    signoff          passed after 2155 s
    views            passed after 147 s
    scan_shift       passed after 25 s
    reset_x          passed after 3 s
    clock_report     FAILED with exit status 1 after 46 s
    check_floorplan  passed after 2 s
    eco              passed after 6803 s
    signoff_eco      passed after 1993 s
    views_eco        passed after 92 s
    eco_freeze       passed after 3 s
    eco_scan_shift   passed after 24 s
    eco_scan_rules   FAILED with exit status 1 after 1 s

``make signoff`` exited with a failure, for ``clock_report`` (as in releases
1.2 to 1.4) and for ``eco_scan_rules`` (below). The base's stage databases
match the SHA-1 on record from releases 1.1 to 1.4 (``runs/release-1.1.rst``):
``1_synth.odb`` ba3edf70d351fb0c, ``4_1_cts.odb`` 80be4b2bf01fd734,
``5_2_route.odb`` ead14d900df7c8c7 and ``5_2_route_repair.odb``
f9af46adf6777676. The final databases were not compared with release 1.4's,
whose hashes are not on record (this build: base ``6_final.odb``
d33841ce88a41678, ECO d46c4c98ab6da1db); every figure that ``--record`` wrote
into ``runs/signoff.csv`` is release 1.4's but the four that count endpoints
and exceptions. The layout pictures were not drawn again.

After the build, one comment in ``flow/shandur_vid.sdc`` (what sign-off holds
in each mode) was corrected; the flow reads that file, but the change is to a
comment alone.

Base revision
-------------

``shandur_vid``: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable::

    SIGNOFF PASS shandur_vid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off now times 25,620 endpoints (19,895 with ``scan_en`` held), under
17 exceptions (15), which cover 12,297 endpoints (1,296). Almost all of the
new ones are the scan enables seen from the other clock: the ``pclk`` view of
``scan_en`` reaches 3,596 enables of ``clk`` registers and clock gates, and
the ``clk`` view reaches the 71 of ``pclk``; ``runs/exceptions.rst``
(``scripts/exception_count.py`` on this database and the sign-off's slow
parasitics) gives each exception's endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup, slow / typical / fast (ns)
     - +0.049 / +1.743 / +2.715; TNS 0
     - +4.579 / +6.270 / +7.195; TNS 0
   * - hold, slow / typical / fast (ns)
     - +0.176 / +0.094 / +0.026
     - +0.176 / +0.094 / +0.026 (the same functional path,
       ``candidate_s2[87]`` to ``u_ring_b0_g1.read_data[6]``)
   * - port skew, ``clk`` / ``pclk``, slow (limit)
     - 0.174 (0.5) / 0.217 (0.6) ns
     - 0.842 (1.2) / 0.217 (1.2) ns: ``scan_en`` now reaches 3,548 ``clk``
       registers, the late ``u_ring_b1_g2.read_data[15]`` among them
   * - register clock pin slew (typical)
     - 101.2 ps, 0 of 3,619 pins over 150
     - the same

``scan_en`` alone, read in an own OpenSTA session on the sign-off's layout,
extracted parasitics and ``flow/shandur_vid.shift.sdc`` (worst path to each
clock; the sign-off reports only the worst paths of each group):

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to
     - enables
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``clk`` registers and clock gates
     - 3,596
     - +22.74 ns
     - +0.814 ns
     - +0.085 ns (``u_ring_b0_g2.read_data[10]`` SCE)
   * - ``pclk`` registers
     - 71
     - +23.67 ns
     - +1.090 ns
     - +0.185 ns (``request_write_data[3]`` SCE)

The tightest enable is a read register behind the late ring output gate of
``u_ring_b0_g2``; such registers are clocked up to 0.48 ns after the mean at
the fast corner (the clock skew under Open items in the README). The flow's own
constraints time ``scan_en`` against ``clk`` and its hold repair had already
covered it. The ``pclk`` enables were never timed before and meet with
0.185 ns to spare.

Own scripts, in the same run: ``scan_shift.py`` passes (9 chains, 3,619
registers); ``reset_x.sh`` passes; ``check_floorplan.py`` passes;
``clock_report.py`` fails on its targets with release 1.4's figures (``clk``
skew 1.120 ns slow, R10 on 8 macros, worst ``u_ring_b0_g3`` 0.475 ns).

ECO revision
------------

``make eco`` ran in the ECO lane of the same ``make signoff``, on the base
above, with no hand step: ``eco.tcl`` added 591 cells, swept 315 and rerouted
1,197 nets, the counts of release 1.4, and ``eco_freeze.py`` found 1,252 clock
cells unchanged, 18 new registers and 0 problems.

``shandur_vid-eco``: **SIGNOFF PASS**, 30 checks passed, frozen and goals
among them::

    SIGNOFF PASS shandur_vid-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are release 1.4's ECO figures: setup +0.045 / +1.735 / +2.706 ns
(func, slow / typical / fast) and +4.907 / +6.342 / +7.137 ns (shift); hold
+0.020 ns at the fast corner in both modes; no slew, capacitance or fanout
miss; clock pin slew 101.2 ps on 3,637 pins; 1.555% of 38,851 cells added or
moved (590 added, 14 moved); 33.97 mW. It times 25,728 endpoints under 17
exceptions covering 12,453. Port skew in ``shift`` is 0.844 ns for ``clk``
(limit 1.2) and 0.235 ns for ``pclk``.

``scan_en`` alone, read as for the base:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to
     - enables
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``clk`` registers and clock gates
     - 3,614
     - +22.72 ns
     - +0.812 ns
     - +0.084 ns (``u_ring_b0_g2.read_data[10]`` SCE)
   * - ``pclk`` registers
     - 71
     - +23.65 ns
     - +1.046 ns
     - +0.154 ns (``request_write_data[3]`` SCE)

Scan chains of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco_scan_shift`` passed: ``scan_shift.py`` traced 3,637 scan flops, all on
the chains, and each of the nine repeats its pattern after its length (chains
3, 6 and 7 have 447, 448 and 454 registers, 3, 5 and 10 more than the base's;
the others are the base's). Run again by hand on the same database with
``--break 7``, it moved one scan input of chain 7 in its netlist copy and
failed (``scan_out repeats scan_in 453 cycles later, expected 454``, exit 1).

``eco_scan_rules`` failed (exit 1), on the rule that no link turns back across
a macro stack::

    PASS scan flops: all 3637 registers are scan flops
    FAIL scan chains: 2 problems
      chain 7 turns back across a macro stack at u_control.u_regs.track_offset\[3\]$_DFFE_PN0P_
      chain 7 turns back across a macro stack at u_control.u_regs.track_offset\[5\]$_DFFE_PN0P_

The links of chain 7 around them, read from the database (x, y of each
register's origin in um; zone is the number of macro tops below it)::

    response_read_data[13]  1150.56 1281.42  zone 5
    track_offset[0]         1048.80 1266.30  zone 5
    track_offset[1]         1163.04 1273.86  zone 5
    track_offset[2]         1157.28 1266.30  zone 5
    track_offset[3]          864.48 1258.74  zone 4   turns back
    track_offset[4]          859.20 1262.52  zone 5
    track_offset[5]          868.80 1251.18  zone 4   turns back
    track_offset[6]          864.96 1254.96  zone 4
    track_tie_blocked        869.28 1247.40  zone 4
    response_read_data[12]  1051.68 1281.42  zone 5

The north stack's top row (``u_ring_b*_g0``) ends at y 1,259.64 um, and the
four zone-4 registers stand in the column gap between banks 0 and 1 (x 843.04
to 888.48 um). The ECO cuts each new register in just ahead of the nearest
register of the base on its clock, by distance from its planned place and not
by zone (``eco.tcl``, NEW REGISTERS), so all seven went in ahead of
``response_read_data[12]`` in turn, and the chain runs back and forth between
x 859 and 1,163 um. The chain shifts; the rule is missed and is listed in
``signoff/pending``. Trial e6 (``runs/e6-eco-chain-order.rst``) computed the
order that the ECO would choose after legalisation by cheapest insertion in
zone order: no link turns back. It is not yet in ``eco.tcl``, which needs the
ECO lane again (about 2.5 hours with its sign-off).

The scan-only form of the rules was seen to fail on a bad input: with
``--cut 'u_control.u_regs.track_offset\[3\]$_DFFE_PN0P_'`` on the same
database it reports ``chain 7 forks or breaks after 410 registers`` and 44
registers on no chain (exit 1); on the base's placed database, with one scan
input of chain 8 cut the same way, it reports chain 8 broken after 30
registers (exit 1), and without the cut it passes.
