Release 1.4: one clean build of both revisions on a new machine
===============================================================

Release 1.4 is release 1.3's base, built again from a clean clone on a machine
whose caches were empty, and the ECO revision with two changes to its own
stage (commit d10a20d): a new register takes its clock leaf after it is
legalised, from its place, where a tree builder's dummy load no longer counts
against a leaf and a leaf lies behind a macro only if both L-shaped paths to it
cross one; and the ECO's last-violation passes take every pin within 1% of its
capacitance limit.

Build
-----

A clean clone of commit d10a20d beside the locked limits, its ``build`` a link
to an empty cache folder, ran ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
at the pinned 7 threads, from start to end without a hand step. The checkout
was not moved during the run. Beside it, a second clean clone of the same
commit built the base alone (``make final NUM_CORES=7``) and then the ECO
(``make eco NUM_CORES=7``), for the repeat below; that clone's tree step also
gave the placed database of run c9 (``runs/c9-gate-nets.rst``).

Step times (``build/signoff_steps/summary``)::

    flow             passed after 6818 s
    signoff          passed after 2284 s
    views            passed after 176 s
    scan_shift       passed after 21 s
    reset_x          passed after 3 s
    clock_report     FAILED with exit status 1 after 64 s
    check_floorplan  passed after 2 s
    eco              passed after 6843 s
    signoff_eco      FAILED with exit status 1 after 2307 s
    views_eco        passed after 111 s
    eco_freeze       passed after 2 s

The flow took 6,818 s against release 1.3's 6,271 s, with the second build
running beside it for its whole length. ``signoff_eco`` failed only on the
pending list: its two ECO rows named misses that this build no longer had
(``nothing fails under the pending row ... remove the row``). The rows were
removed (commit 42ae461) and the ECO's sign-off run again with the lane's own
command on the same database, from a clone of that commit whose ``build``
linked to the same cache folder, into a folder of its own (``signoff run
signoff/shandur_vid-eco.toml -j 7 --out build/signoff-eco2 --record``, 30
passed); that run is the recorded one, and its figures equal the first run's.
``make signoff`` itself exited with a failure, for ``clock_report`` and that
first ``signoff_eco``.

Repeat
------

The two clean builds of this session wrote the same base: every database of
the ``base`` and ``repaired`` results, ``1_synth.odb`` to ``6_final.odb`` with
``6_final.def`` and ``6_final.v``, is byte for byte the same (``cmp``), except
``5_1_grt.odb``, whose two files differ in size by 60 bytes. Read back, their
instances, masters, places, orientations and every net's route guides are the
same, and the detailed route made from them (``5_2_route.odb``) is byte for
byte the same, so the difference reaches nothing after it (release 1.1's two
builds had a 96-byte difference in the same file). The SPEF files differ only
in their ``*DATE`` line, and the GDS files only in their time stamps.

The stage databases also equal those of releases 1.1 to 1.3 where their SHA-1
is on record (``runs/release-1.1.rst``): ``1_synth.odb`` ba3edf70d351fb0c,
``4_1_cts.odb`` 80be4b2bf01fd734, ``5_2_route.odb`` ead14d900df7c8c7 and
``5_2_route_repair.odb`` f9af46adf6777676. The sign-off with ``--record``
wrote its 15 base figures into ``runs/signoff.csv``, which then showed no
difference from the committed file, and ``scripts/clock_report.py`` gave the
same figures as in releases 1.2 and 1.3.

The ECO repeated too. The second clone's ``make eco`` (7 threads) wrote the
same ``eco_patch.tcl``, the same patched-in, routed and repaired databases
(``6_0_eco_routed.odb``, ``6_0_eco_done.odb``), the same edited, routed and
final databases of all three last-violation passes, the same freeze list and
the same ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``
(``cmp``). The two synthesized netlists differ only in the source paths that
Yosys writes into attributes. ``eco.tcl`` also gave the same counts (591 cells
added, 315 swept, 1,197 nets rerouted) and the same first-pass figures as a
trial of the same commit on a copy of release 1.3's base in the last session.

Base revision
-------------

``shandur_vid``: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable::

    SIGNOFF PASS shandur_vid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup, slow / typical / fast (ns)
     - +0.049 / +1.743 / +2.715, worst ``det_row_start`` to
       ``u_ingress.position[11]``; TNS 0 at each
     - +4.579 / +6.270 / +7.196; TNS 0
   * - hold, slow / typical / fast (ns)
     - +0.176 / +0.094 / +0.026 (``candidate_s2[87]`` to
       ``u_ring_b0_g1.read_data[6]``)
     - +0.176 / +0.094 / +0.026
   * - slew, capacitance, fanout misses
     - 0 at every corner (worst capacitance ``hold9310/X`` 296.4 fF for 300)
     - 0
   * - register clock pin slew (typical)
     - 101.2 ps, 0 of 3,619 pins over 150
     - the same
   * - port skew, ``clk`` / ``pclk``, slow
     - 0.174 / 0.217 ns
     - the same

38,851 synthesized cells, 643,504 um2 of cells, 33.78 mW, IR drop 0.153%, DRC
0, LVS clean, bench latency 12 cycles and 1 sample a cycle.

Own scripts, in the same run: ``scan_shift.py`` passes (9 chains, 3,619
registers); ``reset_x.sh`` passes; ``check_floorplan.py`` passes (band density
63.2%); ``clock_report.py`` fails on its targets as in releases 1.2 and 1.3:

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/clock_report.py``, extracted views)
     - Slow
     - Fast
   * - ``clk`` skew (target 0.40 ns slow)
     - 1.120 ns (2.004 to 3.124 ns); ungated 0.671 ns
     - 0.625 ns (0.896 to 1.521 ns)
   * - R10 (0.3 ns)
     - 8 macros over, worst ``u_ring_b0_g3`` 0.475 ns
     - 2 over, worst ``u_ring_b1_g2`` 0.306 ns
   * - clock nets across a stack
     - 36
     -
   * - hold buffers after the tree (tree log)
     - 422
     -

The cause, read wire by wire in run c9: the gate branch's net
``delaynet_30_clk`` spans 781 um and routes 2,508 um round the south stacks,
0.37 ns more than the tree builder's estimate, and the trunks into the channels
add 0.12 to 0.16 ns each, while the rest of the tree is about 0.2 ns faster
extracted than estimated.

A stricter antenna deck (the kit's ``antenna.drc`` with a driver joined only on
a higher metal no longer counted as a diode, as the sign-off tool's help gives
it) was run on this build's GDS in 537 s: 2 gate polygons of ``hold8675``
(``sg13g2_dlygate4sd3_1``, input on ``u_ring_b0_g2.macro_data[0]``) at
(41.42, 250.3) and (41.42, 252.3) um read a cumulative ratio of 200.317 for the
limit of 200, each listed under Metal2 to TopMetal2. That help lets a ratio up
to 220 stand; the sign-off's own antenna check passes.

ECO revision
------------

``make eco`` ran in the ECO lane of the same ``make signoff``, on the base
above, with no hand step:

- ``eco_diff.py`` cut the patch and proved it equal to the revision at 11,662
  points: 519 gates and 18 registers added, 32 pins rewired, 315 base gates
  left without loads.
- ``eco.tcl``: 591 cells added, 315 swept, 1,197 nets rerouted, 3,386 s. Each
  new register took its leaf after legalisation, from its place: the 18 hang
  within 151.2 um of a pin of their leaf (worst ``track_offset[5]`` on
  ``clknet_leaf_115_clk_regs``, then ``track_offset[4]`` at 99.5 um, the other
  16 within 46 um); ``track_tie_blocked``, release 1.3's slow pin, is 3.8 um
  from its leaf's nearest pin. Its last route left 27 violations on 5
  nets, which ``eco_finish.tcl`` routed again to 0; 0 antenna nets.
- The last-violation stage, three passes on the ECO's own extraction (each
  ``before`` line is the last pass's routed result, read on a fresh
  extraction)::

      pass 1 before  slow max -0.218 -1.810 | fast min  0.029 | setup endpoints 14 | hold endpoints 0 | slew 1 | cap 8
             fixed   slow max  0.058  0.000 | fast min  0.029 | setup endpoints 0  | hold endpoints 0 | slew 0 | cap 6
      pass 2 before  slow max -0.167 -0.167 | fast min  0.031 | setup endpoints 1  | hold endpoints 0 | slew 4 | cap 2
             fixed   slow max  0.042  0.000 | fast min  0.031 | setup endpoints 0  | hold endpoints 0 | slew 2 | cap 2
      pass 3 before  slow max  0.043  0.000 | fast min -0.151 | setup endpoints 0  | hold endpoints 1 | slew 0 | cap 0
             hold    slow max  0.043  0.000 | fast min  0.031 | setup endpoints 0  | hold endpoints 0 | slew 0 | cap 0

  Pass 1 sized 2 drivers up and put ``buf_8`` beside 6 pins at 303 to 329 fF
  for 300, ``request_write/Q`` among them at 304.5 fF on this extraction; pass
  2 buffered 3 more, ``track_offset[0]/Q`` at 548 fF the largest; pass 3 added
  one hold buffer. Each pass's route ended with 0 router violations.
- ``eco_fill.tcl``: the freeze list holds 333 swept cells and new registers
  and 14 base cells that moved; then fill, report and GDS.

``shandur_vid-eco``: **SIGNOFF PASS**, 30 checks passed, frozen and goals
among them::

    SIGNOFF PASS shandur_vid-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 ECO
     - Release 1.3 ECO
   * - setup, slow / typical / fast, func (ns)
     - +0.045 / +1.735 / +2.706 (``det_row_start`` to
       ``u_ingress.position[11]``, the base's worst path); TNS 0
     - +0.050 / +1.74 / +2.71
   * - setup, shift, slow / typical / fast (ns)
     - +4.907 / +6.342 / +7.137
     - +4.91 slow
   * - hold, func, slow / typical / fast (ns)
     - +0.172 / +0.094 / +0.020 (``u_ring_b1_g0.macro_address[5]`` into its
       macro's ``A_ADDR[5]``)
     - +0.040 fast
   * - hold, shift, slow / typical / fast (ns)
     - +0.176 / +0.094 / +0.043
     - +0.043 fast
   * - slew, capacitance, fanout misses
     - 0 at every corner in both modes (worst capacitance at slow
       ``u_coef2`` ``A_DOUT[37]`` 59.9 fF for 64)
     - 1 capacitance pin, 300 fF for 300
   * - register clock pin slew (typical)
     - 101.2 ps, 0 of 3,637 pins over 150
     - 187.53 ps on 2 pins
   * - port skew, ``clk`` / ``pclk``, slow
     - 0.176 / 0.235 ns
     - -
   * - ECO cells added and moved (goal 2%)
     - 1.555% of 38,851 (590 added, 14 moved, 21 resized)
     - 1.549%
   * - freeze (``scripts/eco_freeze.py`` and sign-off's frozen)
     - pins, outline, placement, clock tree, TopMetal1 and TopVia1: 0 changes
       outside the listed ones; 1,252 clock cells unchanged, 18 new registers
       on existing leaves, 0 problems
     - the same
   * - synthesized cells; cell area; power
     - 39,329; 646,944 um2; 33.97 mW
     - 39,329; 646,923 um2; 34.15 mW
   * - equivalence, DRC, LVS, routing, antenna, bench, gatesim
     - pass (3,637 registers and 4,254 macro inputs proved)
     - pass

The stricter antenna deck on the ECO's GDS gives the base's two polygons of
``hold8675`` at 200.317, and nothing else.

``runs/layout-eco.png`` is drawn from the ECO's GDS by
``scripts/layout_picture.py``; the base's picture, ``runs/layout.png``, drawn
again from this build's GDS, is byte for byte the committed file.

