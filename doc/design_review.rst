Shandur-VID design review
=========================

The plan was reviewed against the requirements before any RTL was written, by
working concrete cases through it for ordinary operation, for limits, errors and
mode changes, and for the budgets. A second reading of the plan added the cases
S1 to S4. Every finding below is serious, and the figures use
``N_DIRECTIONS = 9`` (``HALF = 4``, ``D = 9``), the value under review, before the first synthesis set it to 7. The table gives the failing case
in short, the fix now in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Row 31 of a channel, then row 0 of the next and a gap of two edges. With
       padding only while the newest row is row 31, row 31 leaves 15 edges after
       its capture. Padding after row 0 corrupts rows 0 to 4 of the new channel.
     - Each window slot has its own shift enable. In a gap the older channel's
       slots shift and a padding entry enters at the channel boundary, so row 31
       leaves ``HALF + 9`` edges after capture whatever follows.
     - bench run ``gaps``; model check of the latency at 7, 9 and 11 directions
   * - R2
     - At each view change the centre stream finishes channel 255 of a bank
       while the v-1 stream starts channel 0 of the same bank. One read bus per
       column cannot carry both.
     - Two read buses per column, a bank pointer per stream.
     - bench run ``workload`` (views back to back), ``gaps`` (0 to ``HALF + 2``
       edges at view changes)
   * - R3
     - A six-sample prefetch buffer with a 5-edge round trip gives at most two
       thirds of a sample per edge.
     - Buffer of 12 samples from the round trip plus one word, requests on
       credits that count samples in flight.
     - bench run ``workload``, figure ``samples_per_cycle``
   * - R4
     - A new scan started by enable treats its view 0 as the neighbour of the
       previous scan's last view and mixes the two scans.
     - A rising enable restarts like a reset. STATUS.idle shows when the last
       result has left.
     - bench run ``rescan`` (two scans, coefficient reload between)
   * - R5
     - ``rst_n`` falls 0.5 ns after the edge of a coefficient write. An
       asynchronous reset on the address register changes the address inside
       the macro's hold window.
     - No reset on registers at macro pins; the logic in front is reset.
     - bench run ``reset_core`` (``rst_n`` in each edge of a coefficient write,
       then every coefficient read back)
   * - R6
     - ``presetn`` falls while the core holds a request. Cleared address and
       data reach the core, which writes 0 to CONTROL.
     - Held fields load at request start and take no reset. The core completes
       any request it has seen.
     - bench run ``reset_apb`` (``presetn`` in each cycle of a write and a read)
   * - R7
     - Penalty 16, margin 0, ``p = 6``, costs 84, 100, 200 for directions 5, 6,
       7. Score plus margin below score keeps 6, where the requirement picks 5.
     - The rule is restated on costs: offset ``max(penalty, margin)``, equal
       outputs against ``p`` qualified by ``margin < penalty``.
     - model option for the ECO rule; ECO bench (margin 0, below and above the
       penalty, 255 and 255, ties at each distance)
   * - R8
     - ``p = 2``, penalty 4, costs 5, 20, 5 for directions 1, 2, 3. The ECO must
       pick 3, but the neighbour tie was decided before the step kept for the
       ECO. Sixteen 17-bit margin adders would also exceed 2% of the cells.
     - Per-direction neighbour score with a broadcast offset, pairwise less and
       equal outputs, tie constants in the final step.
     - synthesis of the patched RTL and a count of changed cells
   * - R9
     - With full clock leaves at fanout 8, the ECO's eight flops need a new
       buffer on the frozen tree.
     - Leaves of at most 7 sinks. Configuration registers on load enables.
     - count of free sink places within 100 um of the tracker after the tree
   * - R10
     - A macro clock pin on its port's gated leaf stops the clock of a write
       bank's macro, and every write is lost.
     - ``A_CLK`` ungated, within 0.3 ns of the port registers. The gate's own
       input net arrives about 1 ns early, so ``A_CLK`` joins the ungated leaf of
       its port's launch registers after the tree.
     - ``scripts/clock_report.py`` after the tree: worst 0.283 ns (run t8).
       After routing (run t10) two macros miss at the slow corner, by 0.393 and
       0.384 ns (open)
   * - R11
     - 27,900 of 30,000 cells in a 250 um band, about 0.49 of 0.59 mm2 clear of
       halos. With the tree and repair the band passes 90%.
     - Band about 285 um, channels about 40 um, band at most 65% at placement,
       die grows in height if needed. Trials set the band at 330 um, the
       south channel at 70 um, the north channel at 50 um and the column
       gaps at 80 um.
     - trial placement: band density 58.2%, no overflow at global route (run t10)
   * - S1
     - View 10 arrives one sample short. Both streams still owe channel 255 row
       31 when view 11 starts, so every later result of the scan pairs rows one
       place apart.
     - A malformed view restarts the scan, as the acceptance table of the
       specification says, and the results that are lost are defined.
     - bench run ``malformed``; model self-check
   * - S2
     - ``rst_n`` falls close to the edge of a coefficient write. The strobe is
       still set while an address select, mask or data source has already
       cleared, so the macro writes a wrong word.
     - Address, mask and data of a coefficient write and their sources take no
       reset and hold until the write has finished. Only the strobe is reset.
     - bench run ``reset_core``
   * - S3
     - At channel 255 row 24 of a view the centre stream already requests
       channel 0 of the bank being written. The rule that the write uses a bank
       no stream needs is false for several edges per view.
     - A write and a read may share a bank but never a macro. Each macro has its
       own address register, loaded from the write or the reading stream.
     - bench run ``workload``; assertion in the ring port that no macro sees two
       accesses in one edge
   * - S4
     - A coefficient write reaches the macro and then ``rst_n`` falls before the
       acknowledge is seen. The error response says "no effect", but the macro
       holds the new value.
     - A coefficient write in progress when ``rst_n`` falls ends with
       ``apb_pslverr`` and has taken effect once or not at all. "No effect"
       stays for accesses that start during the reset.
     - bench run ``reset_core``

Floorplan of the 3.34 mm2 outline
---------------------------------

The outline was redesigned to the 3.34 mm2 goal (specification, Floorplan) and
reviewed again, with only the requirements and the specification, by working
cases through it: nets across each stack against the vertical tracks, the rows
of each channel, the read round trip, clock leaves and the ECO's places. The
cases that passed were the tracks per opening (158 usable vertical tracks in the
strip and 177 in each gap, against about 92 south and 76 north nets per column),
Metal1 to Metal4 blocked over the macros, the prefetch depth (10 samples needed
for the 6-edge trip, 12 held), the channel-to-band wire (0.07 to 0.2 ns), the
lane register read (1.16 ns of slack), the latency (12 edges) and the outline
(3.31 mm2, 1.92:1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - F1
     - With ``A_CLK`` on its port registers' leaf, an SRAM data pin needs
       0.37 ns of hold at the fast corner against 0.20 to 0.22 ns of
       clock-to-output, about -0.22 ns at each pin, and no delay cells are
       budgeted (serious).
     - Kept: R10 holds ``A_CLK`` within 0.3 ns of its port registers. The
       delay cells sit at the macro pins and are counted in each run.
     - hold buffer count at the macro pins after the tree (runs/)
   * - F2
     - A 40 um south channel has only six whole rows between its keep-outs,
       0.056 mm2 for 0.040 mm2 of port cells (71%) (serious).
     - No change: with the stacks on the row grid the channel keeps seven whole
       rows (0.066 mm2, 59% at placement). A 44 um channel was tried and moved
       the stacks above it off the routing grid (run t12, 2,601 overflows).
     - runs t12 and t14, channel density at placement
   * - F3
     - A 30 um north channel has five whole rows, 0.047 mm2 for about
       0.032 mm2 of N1 ports, bridge and registers (69%) (serious).
     - No change to the height: seven whole rows remain (0.066 mm2, 43% at
       placement). The pclk chain's scan ports move to the north edge.
     - run t14, channel density at placement
   * - F4
     - At 63.7% the band has almost no room left under 65% for the tree,
       repair and the ECO's flops (serious).
     - Kept: the 65% rule is for placement and already allows 15 to 20% for the
       tree and repair. The ECO's places are counted after the tree (R9).
     - R9 count after the tree; band density of each run
   * - F5
     - At a restart, words already requested would land in the emptied buffer,
       and a request in the restart edge could meet the first write on macro 0
       (serious).
     - Not a fault of the RTL: the request history is cleared with the buffer,
       so those words are dropped, and no request leaves in the restart edge or
       the one before. The specification now says so.
     - bench runs ``malformed`` and ``rescan``
   * - F6
     - A leaf of seven sinks with ``A_CLK`` joined after the tree has eight.
     - Eight is the Liberty limit, so the join stays within it.
     - sign-off fanout check
   * - F7
     - The pclk chain lies in the north channel with its ports on the west
       edge, so it crosses the north stack twice.
     - ``scan_in[8]`` and ``scan_out[8]`` move to the north edge with APB.
       Flop-to-flop links cross each stack at most once; a chain that serves a
       channel crosses its stack once more through its port link.
     - ``scripts/check_floorplan.py`` (pin sides, scan chains)
   * - F8
     - The stated crossings (160 north, 220 south) leave out configuration and
       coefficient-access nets (about 310 and 276 counted from the specification).
     - The specification gives the counts from the placed database.
     - run t14 placement
   * - F9
     - The stated band heights do not add up to the outline, and 51.0% does not
       follow from 0.543 mm2 of cells.
     - The specification counts row snapping and the core margins, and takes
       the start utilization from the cells without repair buffers.
     - ``scripts/check_floorplan.py``

Clock tree
----------

The clock-tree section of the specification and the report of the tree of run
c5 (``scripts/clock_report.py`` on the placement estimate) were read again,
independently of their writing, before the detailed route. Cases were worked
through for each target of that section: a macro whose nearest leaf lies across
a stack, a parent at the fanout limit, the ECO's registers, the 33 gated
branches against the register branch, the trunks to the channels and scan
shift. The checks that passed were every ``A_CLK`` ungated on a buffer of its
own, R10 on the estimate (0.251 ns slow, 0.181 ns fast), leaves of at most
seven sinks, R9 near the tracker (105 free places on register leaves) and the
``pclk`` tree (0.169 ns of skew).

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - C1
     - ``clk`` skew is 0.480 ns at the slow corner on the estimate against
       0.40 ns after routing. The band's ungated registers span 0.27 ns. The
       channel registers arrive late through their trunks and the gate groups
       spread from 2.357 to 2.742 ns (serious).
     - Open. Regional roots (C2), then delay taken out of the late gate
       branches and added ahead of the early ones, aiming at 0.30 ns on the
       estimate.
     - ``scripts/clock_report.py`` on the extracted wires (signoff/pending)
   * - C2
     - The tree builder splits the core as if the stacks were not there. Its
       branch points fall inside the coefficient row and N2, so the nets
       between band and channel run at whatever x the split chose and detour
       through a gap, about 1.2 mm for a 390 um estimate. 35 clock nets join
       cells on both sides of a stack. As counted, the target cannot be met,
       since some net must change sides (serious).
     - Open. A root for each channel half, fed by a fixed buffer chain up the
       west strip or a gap, and the target restated as no net changing side
       outside a gap or the strip.
     - ``scripts/clock_report.py`` (signoff/pending)
   * - C3
     - ``clkbuf_0`` of the decomposition's ``s9_clk`` drives 16 leaf buffers,
       over the Liberty fanout limit of 8 that sign-off applies to clocks
       (serious).
     - Fixed: after the tree every clock buffer over eight loads is split, and
       a sibling on the same input net takes each further eight.
     - sign-off ``electrical``; FLW-0934 in the tree log
   * - C4
     - R10 passes on the estimate by 0.05 ns and failed after every routed
       run. A port's read registers take the gate branch and its ``A_CLK`` a
       register leaf, so they cross the stack on different trunks (serious).
     - Open. The port gate and its macro's leaf on one channel root (C2).
     - ``scripts/clock_report.py`` on the extracted wires
   * - C5
     - The report gives no clock slew. The gate branch has about 570 um of
       wire per stage against 130 um in the register branch (serious).
     - Slew is read by sign-off's ``clocks`` check at the typical corner.
       Gate clusters of 2 within 100 um were tried (run c6) and made R10 fail.
     - sign-off ``clocks``
   * - C6
     - R9 asks for 8 places near the tracker, but the ECO's margin register
       sits in the north channel, and R9 counts 12 gate-branch buffers as
       register leaves (minor).
     - Open. The ECO adds 16 registers, 8 of them (the margin) in
       ``u_control.u_regs``, which take the nearest free leaf of a peer.
     - ``scripts/eco_freeze.py``
   * - C7
     - 14 of the 71 ``pclk`` registers (held APB fields) are placed in the
       band, so the ``pclk`` tree crosses the north stack (minor).
     - Open. The specification's region table names them.
     - ``scripts/clock_report.py``
   * - C8
     - The macro join ranks leaves by distance alone and would take a far leaf
       without error (minor).
     - Fixed: a leaf more than 150 um from the pin stops the flow.
     - FLW-0925 lines of the tree log
