Run e7: the ECO's new registers in zone order, to the end of the ECO
=====================================================================

Release 1.5's ECO revision passed sign-off but missed the project's scan rules:
chain 7 turned back across the north stack at ``track_offset[3]`` and
``track_offset[5]`` (``runs/release-1.5.rst``). Run e7 puts the new registers
into their chains in zone order and keeps the chains so to the end of the ECO.
It is a development build, not a release: the ECO lane ran in a work folder
seeded with release 1.5's base, and was restarted twice at the stage that
changed (below). A clean ``make signoff`` of the result was not run.

Changes
-------

- ``eco.tcl`` (SCAN CHAINS, commit ebece6f): each new register joins a chain
  of its own clock once the legaliser has placed it, at the link (a, b) with
  zone(a) <= zone(r) <= zone(b) that adds the least wire, as trial e6
  (``runs/e6-eco-chain-order.rst``) computed. It took each register into the
  chain just ahead of its nearest peer, from its planned place, before.
- ``eco_place.tcl`` (commit 01166f7): where the legaliser finds no site with
  only the changed cells free, the cells within 15 um of them are freed too
  (clock cells excepted) and it runs again, as the base's last-violation stage
  does.
- ``last_fix_route.tcl`` (commit a7f7ad4): a net that the edit left without a
  wire is routed too, though its pins did not change.
- ``eco_scan.tcl`` and ``eco_chains.tcl`` (commit a7f7ad4): the chain
  procedures, and a fourth pass of the ECO's last-violation stage that takes
  each register that breaks its chain's zone order out of its chain (the
  registers off the longest run whose zones never fall) and puts it back by
  the same insertion; a fifth pass of ``last_fix.tcl`` then repairs the new
  links. ``eco_fill.tcl`` lists a removed base cell as changed for the freeze
  check. ``make eco-passes ECO_FIRST_PASS=N`` restarts the passes at pass N.

Builds
------

All at the pinned 7 threads.

1. Clean clone of ebece6f, ``make signoff``: stopped by hand in the base's
   route repair, once build 2 had shown the ECO's failure, which the same
   inputs repeat; its ``1_synth.odb``, ``4_1_cts.odb`` and ``5_2_route.odb``
   had the SHA-1 on record from earlier releases.
2. Development build of ebece6f (``make signoff-eco-lane``, the base copied
   from release 1.5's clean build, whose databases match on hash): ``eco.tcl``
   stopped in its repair on routed wires with DPL-0036 on
   ``track_offset[1]``, sized up among the locked cells of the north channel;
   the lane's later steps were stopped by hand.
3. Clean clone of 01166f7, ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``:
   the flow (6,002 s) and the base lane ran to the end; the ECO lane was
   stopped by hand after 1,273 s, once build 4 had shown that it would stop in
   pass 3 (its later steps then failed for want of files). The base
   is unchanged: ``6_final.odb`` d33841ce88a41678 and ``5_2_route_repair.odb``
   f9af46adf6777676, release 1.5's; its sign-off::

       SIGNOFF PASS shandur_vid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   with setup +0.049 ns and hold +0.026 ns, 25,620 timed endpoints under 17
   exceptions; ``scan_shift``, ``reset_x`` and ``check_floorplan`` passed,
   ``clock_report`` failed as before.
4. Development build of 01166f7 (``make eco``, on the base of build 2):
   ``eco.tcl`` added 603 cells, swept 315 and rerouted 1,223 nets in 4,544 s;
   in its repair on routed wires the first legalisation failed on
   ``track_offset[1]`` and the second, with 851 cells freed around the 28
   changed ones, moved cells by 44.2 um in all (10.4 um at most). The router's
   29 last violations were routed again in a new session (0 left). Passes 1
   and 2 of the last-violation stage ran; pass 3 changed no cell, yet its
   setup repair, which tried sizes on the cells of ``_28209_``, ``_28214_``
   and ``u_ingress.position[10]`` and kept none, left those three nets without
   wires, and ``last_fix_finish.tcl`` stopped on open nets (FLW-0943).
5. Same work folder, at a7f7ad4's ``last_fix_route.tcl``: ``make eco-passes
   ECO_FIRST_PASS=3`` ran pass 3 again, which routed the three nets (FLW-0909),
   then fill and GDS. The scan rules failed on the result: chain 7 turned back
   at ``track_offset[0]`` and ``threshold[14]``. The repair on routed wires had
   sized both up in the north channel, and the legaliser put them 184 and
   121 um away, at (864.48, 1,258.74) and (868.80, 1,251.18) um, in the column
   gap between banks 0 and 1 below the north stack's top (1,259.64 um), where
   release 1.5's ECO had put ``track_offset[3]`` and ``[5]``.
6. Same work folder, at a7f7ad4: ``make eco-passes ECO_FIRST_PASS=4``. Pass 4
   took the two registers out and put them back in chain 7 between registers
   of their own zone (``hold8736``, a hold buffer on the link after
   ``threshold[14]``, was left without a load and removed) and routed the 9
   nets it changed; pass 5 changed no cell and routed the same three nets
   again (``6_final.odb`` 40491c72c760c4de). Its sign-off is below.
7. Same work folder, at 1d9befa, whose pass 4 leaves a moved register its own
   scan enable net: ``make eco-passes ECO_FIRST_PASS=4`` again, 6 nets
   routed in pass 4. This is the ECO revision of run e7 (``6_final.odb``
   bf9dec29b4276179).
8. A clean clone of a7f7ad4 with its work folder seeded with build 3's base
   flow ran ``make eco`` to see whether the ECO repeats from the committed
   files in one go; it was stopped after about an hour, when 1d9befa changed
   the ECO, and gives no figure.

The last-violation passes of builds 4 to 7, from the stage's own report (slow setup,
TNS, fast hold, in ns)::

    pass 1  routed    slow max -0.190   -0.766 | fast min -0.164 | setup endpoints 5
    pass 2  routed    slow max  0.025    0.000 | fast min  0.033 | setup endpoints 0
    pass 3  routed    slow max  0.027    0.000 | fast min  0.033 | setup endpoints 0
    pass 4  2 registers put back in zone order (track_offset[0], threshold[14]) | 9 nets
            routed    slow max  0.027    0.000 | fast min  0.034 | setup endpoints 0
    pass 5  routed    slow max  0.027    0.000 | fast min  0.034 | setup endpoints 0

ECO revision
------------

``signoff run signoff/shandur_vid-eco.toml -j 7`` (without ``--record``) on
build 6::

    SIGNOFF FAIL shandur_vid-eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

- electrical: ``fanout9731/X`` drives 9 pins in ``shift`` at every corner (at
  most 8). Pass 4 had given ``track_offset[0]`` and ``threshold[14]`` the
  scan enable net of their new successors, ``net9730``, which already drove
  7. Commit 1d9befa keeps a moved register's own net (build 7: 7 pins).
- slack: hold in ``shift`` at the fast corner -0.034 ns, ``scan_en`` to
  ``u_control.u_bridge.request_write_data[3]`` SCE; 3 of 13,043 endpoints
  miss, -0.082 ns in all. Release 1.5's ECO met it by +0.154 ns. The path is
  the same but ``fanout6816``, a ``scan_en`` buffer whose net reaches three
  ``pclk`` enables and ``fanout6815``, is ``sg13g2_buf_8`` instead of
  ``sg13g2_buf_1`` (0.248 ns in place of 0.430 ns): the last-violation passes
  1 and 2 sized it up (``buf_2``, then ``buf_8``). The subtree below
  ``fanout6815`` reaches 18 enables in this revision against 16 in release
  1.5's, since ``eco.tcl`` had given ``track_offset[1]`` and ``[2]`` the scan
  enable net of their successor ``u_ring_b1_g0.read_data[6]``, there; the
  flow's own constraints bound ``scan_en`` against ``clk`` at 2.155 ns, so
  the passes sized the buffer up for that bound, and they do not time
  ``scan_en`` against ``pclk``, so they did not see the hold at the ``pclk``
  enables. Commit 1d9befa gives a new register a ``scan_en`` net with room
  whose enables are all on its own clock: run to its SCAN CHAINS section on
  release 1.5's base, ``eco.tcl`` then puts the 18 new registers' scan
  enables on nets of 6 to 8 pins, none below ``fanout6815``. The full ECO has
  not run with it, so the passes' sizing is not yet seen.
- record: ``eco_cells_pct`` 1.5984 against 1.5547 on record (within 0.0311),
  since the run was not recorded.
- setup +0.0276 ns at the slow corner; 25,728 timed endpoints under 17
  exceptions covering 12,453; 1.598% of the base's cells added or moved;
  33.97 mW. Frozen passes (340 placement changes allowed, 18 clock tree).

On build 7, the ECO revision of run e7::

    SIGNOFF FAIL shandur_vid-eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

Electrical passes. Hold in ``shift`` at the fast corner misses by -0.032 ns
(-0.031577) at the same three ``pclk`` enables (-0.076 ns in all), for the
cause above; ``record`` fails as for build 6. Setup +0.027 ns at the slow
corner; the other figures are build 6's.

``scan_en`` alone (``scripts/scan_en_timing.tcl`` on this sign-off's layout
and parasitics; exit 1 at the fast corner, for the hold miss):

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to
     - enables
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``clk`` registers and clock gates
     - 3,614
     - +22.690 ns
     - +0.818 ns
     - +0.086 ns (``u_ring_b0_g2.read_data[10]`` SCE)
   * - ``pclk`` registers
     - 71
     - +23.739 ns
     - +0.643 ns
     - -0.032 ns (``request_write_data[3]`` SCE)

Not done in this run: the ECO's views, a clean ``make signoff`` of commit
1d9befa, and a full ECO run with 1d9befa's choice of scan enable nets.

Scan chains: ``scripts/check_floorplan.py --only scan`` passes (9 chains hold
all 3,637 registers, one clock each, 4 links across a macro stack, none turning
back); with ``--cut 'u_control.u_regs.threshold\[14\]$_DFFE_PN0P_'`` it fails
(chain 7 breaks after 255 registers). ``scripts/scan_shift.py`` passes on all
nine chains (lengths 443, 444, 444, 446, 443, 444, 445, 457 and 71); with
``--break 7`` it fails (``scan_out repeats scan_in 456 cycles later, expected
457``). ``scripts/eco_freeze.py``: 1,252 clock cells, 18 new registers, 0
problems. ``eco_fill.tcl``'s freeze list: 333 swept cells and new registers,
340 base cells moved or removed (316 no longer in the revision: the 315 swept
and ``hold8736``).

The new registers add 1,657.4 um of chain (Manhattan between register origins,
as ``flow/shandur_vid/trials/eco_chain_order.py`` measures it against the
base; release 1.5's ECO: 2,206.9 um), and no link turns back. That script's
second figure, its own recomputed order, is not meaningful here, since it
keeps the base's order and ``threshold[14]``, a base register, has moved.
