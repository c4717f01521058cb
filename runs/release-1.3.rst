Release 1.3: one clean build of both revisions, the base repeated
===================================================================

Release 1.3 is release 1.2's base, built again from a clean clone, and an ECO
revision in a new form: the patch registers ``max(penalty, margin)`` and the tie
flag where TRACK is written (the form of commit 22eff6b), new registers take
clock leaves on their own side of the macros, and the base's last-violation
stage runs on the ECO's routed result.

Build
-----

A clean clone of commit 3df18e3 beside the locked limits, its ``build`` a link
to an empty cache folder, ran ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
at the pinned 7 threads. The checkout was moved forward while the build ran,
each time before a step still to come read a file that had changed:

- to 6ea0dcd during the last-violation stage's first pass (the violation
  report parser, which that stage's finishing sessions then read, and the ECO's
  leaf choice; the stage's databases equal release 1.2's, see Repeat);
- to 8d54f6a just before the lanes started (the ECO's last-violation stage and
  ``eco_fill.tcl``, the ECO's make rule with two passes, the assertion
  mutants), and to b1e748a while ``eco.tcl`` ran, before the ECO reached that
  stage (its routing of changed nets, read by the stage's Tcl at run time).
  The base's sign-off was then running; b1e748a changed in ``signoff/pending``
  only the text of the ``clock_report`` row, which names no sign-off check;
- to 1ef3a5f and 5e5a77c before the ECO's two sign-off runs (the pending
  list's ECO rows, below).

The lane's ``make eco`` therefore ran the make rule of 8d54f6a with the Tcl of
b1e748a. After its two passes it was stopped in its report (the routed result
read -0.007 ns on one endpoint, below). The stage's three passes were then run
again by hand from ``6_0_eco_done.odb`` at commit e35a5a4 (registers over their
capacitance limit buffered, not sized up), with ``eco_fill.tcl``, the report and
the GDS, by the same flow commands that ``flow/eco.mk`` runs. The ECO's
sign-off, views and freeze check were then run by hand with the lane's own
commands. The base lane had finished before; its results are the run's.

Step times (``build/signoff_steps/summary``)::

    flow             passed after 6271 s
    signoff          passed after 2540 s
    views            passed after 178 s
    scan_shift       passed after 20 s
    reset_x          passed after 3 s
    clock_report     FAILED with exit status 1 after 53 s
    check_floorplan  passed after 2 s

Repeat
------

Every database of the base, from synthesis to ``6_final.odb``, is byte for byte
the file that release 1.2's build wrote (``cmp`` of each file in the
``base`` and ``repaired`` results: ``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``,
``5_2_route_repair.odb``, both passes' edited, routed and final databases and
net lists, ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``).
That build was release 1.1's build A moved to commit 5986018, in another
folder, and this one started empty, so the last-violation stage is now shown to
repeat. The 96-byte difference that release 1.1's two builds had in
``5_1_grt.odb`` did not appear here. The GDS files have the same size and differ
only in their time stamps: a record-by-record comparison finds 1 BGNLIB and 261
BGNSTR records different, and no other record type.

The sign-off with ``--record`` wrote its 15 figures into ``runs/signoff.csv``,
which then showed no difference from the committed file (release 1.2's
figures), and ``scripts/clock_report.py`` gave a report identical to release
1.2's apart from its run times.

The ECO repeated too: a second build of the same ECO at 7 threads, in a scratch
clone on a copy of release 1.2's base database, gave byte-identical
``eco_patch.tcl``, ``6_0_eco_routed.odb``, ``6_0_eco_done.odb`` and the first
two passes' edited and routed databases as far as it ran (it was stopped in the
second pass's route to free the cores). Its synthesized netlist differs only in
the source paths that Yosys writes into attributes. Commit 01fcc3e's message calls
the second pass's result identical in two builds; the second build had reached
only that pass's edited database, which was identical.

Base revision
-------------

``shandur_vid``: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable::

    SIGNOFF PASS shandur_vid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are release 1.2's (``runs/release-1.2.rst``): setup +0.049 ns slow,
hold +0.026 ns fast, no slew, capacitance or fanout miss, clock pin slew
101.2 ps, port skew 0.174 / 0.217 ns, 38,851 synthesized cells, 643,504 um2,
33.78 mW, IR drop 0.153%, DRC 0, LVS clean.

Own scripts: ``scan_shift.py`` SCAN PASS (9 chains, 3,619 registers);
``reset_x.sh`` RESET-X PASS; ``check_floorplan.py`` passes; ``clock_report.py``
fails as in release 1.2 (``clk`` skew 1.120 ns slow and 0.625 ns fast for 0.40,
R10 on 8 macros slow and 2 fast, worst 0.475 ns, 36 clock nets across a stack).
An own timing session on the base (SIGNOFF PASS) traced the latest ring output
gates: those of u_ring_b0_g2, b0_g3, b1_g2 and b1_g3 hang on one leaf,
``clkbuf_leaf_7_clk`` at (869.8, 234.4) um, fed by ``delaybuf_30_clk`` at
(724.8, 570.8) um over a net that also reaches (508.3, 653.9) um. The leaf's
input slews 0.81 ns; the net takes 0.43 ns and the leaf 0.38 ns, so those gates'
CLK arrives at 2.44 ns, against 1.56 to 2.04 ns for the other eight gates.

ECO revision
------------

``make eco`` ran in the ECO lane of the same ``make signoff``; its
last-violation stage and what follows ran again by hand at e35a5a4, as said
under Build:

- ``eco_diff.py`` cut the patch and proved it equal to the revision at 11,662
  points: 519 gates and 18 registers added, 32 pins rewired, 315 base gates
  left without loads.
- ``eco.tcl``: 593 cells added, 315 swept, 1,208 nets rerouted, 2,945 s. All
  18 new registers took leaves on their own side of the macros (none behind a
  macro from its leaf's buffer). Its last route had 0 violations, and
  ``eco_finish.tcl`` had nothing to route again (0 antenna nets).
- The last-violation stage, on the ECO's own extraction (``routed`` lines read
  on a fresh extraction of each pass's result)::

      before  slow max -0.500 -2.132 | fast min 0.018 | setup endpoints 26 | slew 2 | cap 6
      pass 1  slow max -0.099 -0.099 | fast min -0.160 | setup endpoints 1 | hold endpoints 1 | slew 0 | cap 1
      pass 2  slow max  0.037  0.000 | fast min  0.039 | setup endpoints 0 | hold endpoints 0 | slew 0 | cap 0
      pass 3  slow max  0.052  0.000 | fast min  0.039 | setup endpoints 0 | hold endpoints 0 | slew 0 | cap 0

  Pass 1 sized 2 drivers up and put buf_8 beside 4 (the registers
  ``u_ring_b1_g0.read_data[8]``, ``u_control.u_regs.response_error`` and
  ``threshold[14]``, and ``hold9310``); pass 2 buffered
  ``u_ring_b0_g0.read_data[5]``, sized 4 cells and added a hold buffer; pass 3
  sized 2 cells. No base cell had to be freed for the legaliser.
- ``eco_fill.tcl``: the freeze list holds 333 swept cells and new registers
  and 12 base cells that moved; then fill, report and GDS.

The lane's first form of the stage sized registers up for capacitance; its
second pass then read -0.007 ns on one endpoint, the SRAM read path into
``u_ring_b1_g0.read_data[8]``, whose larger size (sdfrbpq_2) has the longer
setup time, and a third pass found nothing to size. That lane was stopped in
its report and the stage rerun from ``6_0_eco_done.odb`` with registers
buffered instead (commit e35a5a4).

``shandur_vid-eco`` went through sign-off with the lane's command (``signoff run
signoff/shandur_vid-eco.toml -j 7 --out build/signoff-eco --record``) at
commit 1ef3a5f, whose pending list had no ECO row::

    SIGNOFF FAIL shandur_vid-eco (not signed off): 28 passed; failed: clocks, electrical; not applicable: rebuilt, levels, faults, record
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_control.u_bridge.request_write$_DFFE_PP_/Q 300 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 187.53 ps (at most 150), u_control.u_regs.track_tie_blocked$_DFFE_PN0P_/CLK; 2 of 3637 pins over

The pending list then got the ECO's two rows (commit 5e5a77c), and the ECO's
sign-off was run once more with the same command on the same database; that
run is the recorded one (its 16 ECO figures in ``runs/signoff.csv``, the same
as the first run's)::

    SIGNOFF OPEN shandur_vid-eco (not signed off): 28 passed; open: clocks, electrical; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 ECO
     - Release 1.2 ECO
   * - setup, slow corner (func)
     - +0.050 ns, met (``det_row_start`` to ``u_ingress.position[11]``,
       the base's worst path)
     - -1.695 ns on 21 of 9,372 endpoints
   * - setup, typical and fast (func); shift mode
     - +1.74 ns, +2.71 ns; +4.91 ns slow, met at every corner
     - +1.69 ns, +2.68 ns; met
   * - hold, worst corner (fast)
     - +0.040 ns (into ``u_ring_b1_g0``'s macro); shift +0.043 ns
     - +0.033 ns
   * - capacitance pins over, slow
     - 1: ``u_control.u_bridge.request_write/Q`` 300 fF for 300
     - 2
   * - register clock pin slew (typical)
     - 187.53 ps on 2 of 3,637 pins (``track_tie_blocked``)
     - pass
   * - ECO cells added and moved (goal 2%)
     - 1.549% of 38,851
     - 1.874%
   * - freeze (``scripts/eco_freeze.py``)
     - 1,252 clock cells unchanged, 18 new registers on existing leaves, 0
       problems
     - 1,252, 16
   * - synthesized cells; cell area; power
     - 39,329; 646,923 um2; 34.15 mW
     - 39,416; 648,105 um2; 34.00 mW
   * - equivalence, frozen, DRC, LVS, routing, antenna, bench, gatesim
     - pass
     - pass

The clock slew miss is the leaf choice's: ``track_tie_blocked`` took
``clknet_leaf_130_clk_regs`` (the leaves beside its peers in the north channel
had 8 loads), chosen for the register's place before legalisation at
(1,053.1, 1,277.6) um, whose nearest pin on that leaf was at x = 1,830 um; the
legaliser then put the register at (869.3, 1,247.4) um. The capacitance miss is
a net that sign-off's extraction reads a fraction of a femtofarad above the
stage's.

Views of the ECO (``make -k views VIEW_VARIANT=eco
HANDOFF_DIR=build/handoff-eco``) passed after 175 s, and ``make eco-freeze``
after 3 s, both by hand with the lane's commands.

Trials on the way
-----------------

The ECO of the new form ran first in a scratch clone (commit 3df18e3's ECO
files, 8 threads, on a copy of release 1.2's base):

- ``eco.tcl`` added 590 cells, swept 315 and rerouted 1,202 nets. Its last
  route had 40 violations, all Metal5 shorts against the straps, on four nets.
  ``eco_finish.tcl`` stopped at once (FLW-0958): the parser refused
  ``clknet_leaf_118_clk_regs`` as a clock net and read ``track_offset\[0\]`` as
  ``track_offset[0]``, a name that the database lacks, because it split the
  sources as a Tcl list. Fixed in b65c1a1 (clock nets count; sources split on
  white space); the fixed parser read the report as 40 violations on 4 nets and
  still stopped on a report of power nets only.
- Run again from that report, ``eco_finish.tcl`` cleared three nets but left 6
  shorts on ``clknet_leaf_118_clk_regs``: the new register
  ``track_offset[1]``, placed in the north channel, had taken that leaf, whose
  buffer stands at (1060.3, 858.1) um below the north stack, so the leaf's new
  wire crossed the stack over its straps. From 6ea0dcd a new register takes any
  leaf under its peers' root net and one behind a macro only where no other has
  room; on the same database all 18 new registers then took leaves on their
  own side, and the ECO's last route had 0 violations.
- An own timing session on that first ECO (slow corner, sign-off constraints,
  an own extraction) read setup -0.220 ns at
  ``u_datapath.u_direction_tracker.winner_s2[0]``, from ``penalty_local[0]``
  (now the offset copy, a _1 register driving 145 fF at 0.92 ns slew) through
  the patch's compare chain (16 gates of the patch, all of drive 1), and 8
  capacitance misses at 300 to 350 fF on nets that the ECO rerouted.
- The base's last-violation stage run on that database (a scratch variant) read
  +0.043 ns, no capacitance miss and hold +0.034 ns in its session, then stopped
  in the legaliser (DPL-0036) on a register sized up among the ring port's
  registers; the legaliser now frees the cells within 15 um of the changed ones
  when that happens (8d54f6a). Its changed nets, routed alone among the other
  wires, detoured (a scan-enable fanout net from 14 to 588 fF, slews up to 4.0
  ns, setup -2.15 ns); the ECO's passes now route them guided by a global route
  of every net, as ``eco.tcl`` does (b1e748a).
