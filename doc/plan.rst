Shandur-VID specification
=========================

Shandur-VID is the view-interpolation and basis-decomposition block of a fast
kV-switching dual-energy CT acquisition processor. It takes one detector stream
of 32 rows by 256 channels a view, in which the tube voltage alternates from view
to view. For every sample of view v it estimates the missing energy from views
v-1 and v+1 along a tracked edge direction, falls back toward a plain view
average where those two views disagree, and converts the energy pair into water
and iodine line integrals with a per-channel second-order polynomial. The block
is one flat level, ``shandur_vid``, in IHP SG13G2 at 116 MHz, with fifteen SRAM
macros.

The ports, registers and the outcome of every access are given in the interface
notes (doc/interface.rst). This document gives the function bit for bit, the
pipeline, the memories, the clocks and resets, and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N_DIRECTIONS``
     - 7 (odd, 7 to 11), see below
     - candidate edge directions
   * - ``HALF``
     - ``(N_DIRECTIONS - 1) / 2``, 3
     - row reach of the direction window
   * - ``D``
     - 9
     - register stages from the input register to the output register
   * - rows, channels
     - 32, 256
     - one view is 8,192 samples
   * - core clock ``clk``
     - 116 MHz, 8.620 ns
     - set by the 113 Ms/s detector rate plus view gaps
   * - APB clock ``pclk``
     - 50 MHz, asynchronous to ``clk``
     -

``N_DIRECTIONS`` is set in ``vid_pkg`` and is not a port parameter. The plan
started at 9. The first full synthesis at 9 gave 44,370 cells, of which about
9,200 are buffers, so about 35,200 logic cells against the planned 31,000. The
requirements set the count within 7 to 11 to come nearest the plan, which is 7.
At 7 the synthesis gives 38,408 cells, of which 7,785 are buffers, so 30,623
logic cells, and the planned size of 31,000 stands (see the run records).

Function
--------

Number formats
~~~~~~~~~~~~~~

Detector samples are unsigned 16-bit log projections with 12 fraction bits
(U4.12). Costs, candidates, the blend result and both energies keep that format.
Water and iodine are signed 16-bit two's complement with 8 fraction bits (S7.8).
Coefficients are signed 14-bit two's complement. Every division below is a right
shift that rounds toward minus infinity, and every ``>>`` on a signed value is
arithmetic.

Sample order and views
~~~~~~~~~~~~~~~~~~~~~~

Samples arrive channel by channel with rows fastest, so sample ``s`` of a view is
channel ``s / 32``, row ``s % 32``. ``det_view_start`` marks channel 0 row 0 of a
view and ``det_row_start`` marks row 0 of every channel. ``det_energy`` is
sampled with ``det_view_start`` (0 for the low tube voltage, 1 for the high) and
is ignored on other samples.

The views of a scan are numbered from 0. While view ``V`` arrives (the live
view), the block produces the results of view ``V - 1`` from views ``V - 2``,
``V - 1`` and ``V``. The first and last views of a scan therefore serve only as
neighbours, and no result is produced while ``V`` is 0 or 1.

Directions and costs
~~~~~~~~~~~~~~~~~~~~

For the result of channel ``c``, row ``r`` of view ``v``, let ``a(i)`` be row
``i`` of channel ``c`` in view ``v - 1``, ``b(i)`` row ``i`` in view ``v + 1``,
and ``m(i)`` row ``i`` in view ``v``. A row index outside 0 to 31 is replaced by
the nearest of 0 and 31. Direction index ``q`` runs from 0 to
``N_DIRECTIONS - 1``, its offset is ``d = q - HALF``, and ``q = HALF`` is
straight across.

.. code-block:: text

   cost[q] = |a(r + d) - b(r - d)|                      16 bits
   cand[q] = (a(r + d) + b(r - d) + 1) >> 1             16 bits

Direction tracker
~~~~~~~~~~~~~~~~~

Every channel starts at straight across: the decision before row 0 is
``p = HALF``. For row ``r`` the tracker considers ``p`` (the decision of row
``r - 1``) and its two neighbours ``p - 1`` and ``p + 1``, leaving out a
neighbour that lies outside 0 to ``N_DIRECTIONS - 1``. The score of ``p`` is
``cost[p]``, and the score of a neighbour ``q`` is ``cost[q] + penalty``, where
``penalty`` is TRACK[7:0] and the sum has 17 bits. The decision ``dir[r]`` is the
candidate with the lowest score, and a tie goes to the lowest index. The
interpolated value is ``cand[dir[r]]``.

Motion blend
~~~~~~~~~~~~

.. code-block:: text

   motion  = |a(r) - b(r)|                                     16 bits
   average = (a(r) + b(r) + 1) >> 1                            16 bits
   excess  = motion > threshold ? motion - threshold : 0       16 bits
   factor  = min(16, (excess * slope) >> 12)                   0 to 16
   blend   = (cand[dir[r]] * (16 - factor) + average * factor + 8) >> 4

``threshold`` is MOTION[15:0] and ``slope`` is MOTION[23:16]. ``blend`` always
fits in 16 bits.

Energy pair
~~~~~~~~~~~

The measured sample is ``m(r)``. If view ``v`` was taken at the low voltage
(its ``det_energy`` was 0), then ``L = m(r)`` and ``H = blend``. Otherwise
``H = m(r)`` and ``L = blend``.

Decomposition
~~~~~~~~~~~~~

The three energy products are shared by both outputs and keep their upper 16
bits (U8.8):

.. code-block:: text

   PLL = (L * L) >> 16
   PLH = (L * H) >> 16
   PHH = (H * H) >> 16

Each output uses six coefficients of channel ``c``: ``k = 0`` to 5 for water and
``k = 6`` to 11 for iodine, in the order ``c0`` to ``c5`` below. The sum is
exact in 36 signed bits, then rounded and saturated:

.. code-block:: text

   sum    = (c0 << 14) + c1 * L + c2 * H + 4 * (c3 * PLL + c4 * PLH + c5 * PHH)
   result = clamp((sum + 8192) >> 14, -32768, 32767)

In real units ``c0`` has 8 fraction bits, ``c1`` and ``c2`` have 10, and ``c3``
to ``c5`` have 12.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - 63:48
     - iodine
   * - 47:32
     - water
   * - 31:16
     - ``H``
   * - 15:0
     - ``L``

``res_row_start`` is set on the result of row 0 of every channel and
``res_view_start`` on the result of channel 0 row 0 of a view. Results leave in
the order of their rows, channels and views.

Timing at the ports
-------------------

All of this section counts rising edges of ``clk``. A sample is captured at the
edge that samples ``det_valid`` high and finds it accepted (see Scan control
below). The input register holds the newest row of the live window, so the
window changes at that same edge.

Window and centre event
~~~~~~~~~~~~~~~~~~~~~~~

The live window is a row of ``2 * HALF + 1`` slots, slot 0 being the input
register. The v-1 window and the centre line (view ``v``, ``HALF + 1`` slots)
move with it slot for slot. Each slot holds a row, a padding entry or nothing.
At every edge exactly one of the following happens:

1. A sample is captured. Every slot shifts by one and the sample enters slot 0.
2. No sample is captured, and the rows of the last complete channel (one whose
   row 31 has been captured) have not all reached slot ``HALF``. The slots that
   hold rows of the incomplete newer channel, if any, keep their contents. Every
   older slot shifts by one, and a padding entry enters the first of them.
3. Otherwise nothing moves.

When a row of channel ``c`` enters slot ``HALF``, that edge is its centre event,
and its result is computed from the window at that moment. The window always
holds every row that the clamped formulas need, because the rows of one channel
stay contiguous and padding only enters between channels. The result leaves at
the output register exactly ``D = 9`` edges after the centre event, so
``res_valid`` is high after edge ``e + 9`` for a centre event at edge ``e``.
Edges without a centre event carry no result, and while ``res_valid`` is low,
``res_data``, ``res_view_start`` and ``res_row_start`` hold their last values.

Latency
~~~~~~~

The last sample that the result of row ``r`` depends on is live row
``min(r + HALF, 31)``. For ``r <= 31 - HALF`` its capture is the centre event,
so the latency is ``D``. Row 31 reaches slot ``HALF`` exactly ``HALF`` edges
after its capture, whether samples or gaps follow, and the last ``HALF`` rows of
a channel depend on it. The worst latency is therefore ``D + HALF``, which is 12
edges at ``N_DIRECTIONS = 7``, 13 at 9 and 14 at 11, within the bound of 14. No stage may
be added without removing another.

Throughput
~~~~~~~~~~

A sample can be captured at every edge, across channel and view boundaries,
with no gap. The view ring and its prefetch buffers are sized so that this rate
holds without limit (see Memories).

Scan control
------------

A scan starts when CONTROL.enable rises, and a core reset counts as the same
restart. At a restart the view count returns to zero, windows, prefetch buffers
and the centre line are emptied, both coefficient sets are marked empty, and
samples are dropped until the next ``det_view_start``. Results already in stages
S1 to S9 leave normally. STATUS.idle reads 1 when no result is in flight: no
stage S1 to S9 holds a result and no row in the window can reach slot ``HALF``
without further input; rows of views 0 and 1 count, although they give no
result.

Ingress acceptance
~~~~~~~~~~~~~~~~~~

Ingress keeps the expected position ``s`` (0 to 8,192) within the live view and
checks each valid sample while enable is 1. Samples with enable 0 are dropped
and not checked.

.. list-table::
   :header-rows: 1

   * - State
     - Sample
     - Outcome
   * - waiting for a view
     - no ``det_view_start``
     - dropped, no error
   * - waiting for a view
     - ``det_view_start`` with ``det_row_start``
     - captured as view 0, channel 0 row 0
   * - in a view, ``s < 8192``
     - tags match ``s`` (``det_row_start`` exactly when ``s % 32 == 0``, no
       ``det_view_start``)
     - captured
   * - in a view, ``s < 8192``
     - ``det_view_start`` with ``det_row_start``
     - view-length error (short view), energy not checked, restart
   * - in a view, ``s < 8192``
     - ``det_row_start`` does not match ``s``
     - tag-order error, restart
   * - view complete, ``s == 8192``
     - no ``det_view_start``
     - view-length error (long view), restart
   * - view complete, ``s == 8192``
     - ``det_view_start`` with ``det_row_start``, other energy
     - captured as the next view
   * - view complete, ``s == 8192``
     - ``det_view_start``, same energy as the view before
     - energy-order error, restart
   * - any
     - ``det_view_start`` without ``det_row_start``
     - tag-order error alone, restart

An error sets its sticky STATUS bit. The restart is the one of a rising enable,
except that the sample that caused it is captured as view 0 when it carries
``det_view_start`` and ``det_row_start``. It is dropped otherwise. Rows of the
previous scan that have not reached slot ``HALF`` give no result. A malformed
view therefore costs the results of its own view, of the views whose results
were due during it, and of the first two views of the new scan.

Clearing CONTROL.enable drops samples from the edge at which the core applies
the write, and empties the window as a restart does. VIEW_COUNT keeps its value
until enable rises again. Which sample is the last
one captured depends on the clock crossing and is not defined. Results already
in S1 to S9 leave normally.

Configuration in mid-scan
~~~~~~~~~~~~~~~~~~~~~~~~~

TRACK and MOTION are read by the pipeline directly. A write while enable is 1
changes the results whose stages S1 to S3 read the register after the core has
applied the write. Results within three samples of that point may use either
value, and which one is not defined. Each field switches on its own, so such a
result may combine old and new fields. Software should change them between
scans.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Register holds
   * - S0
     - input register, newest row of the live and v-1 windows and of the centre
       line
   * - S1
     - ``cost[q]``, ``cand[q]`` for every direction, ``motion``, ``average``,
       centre sample
   * - S2
     - the winner ``w[p]`` for every possible previous decision ``p``
   * - S3
     - the decision ``dir[r]`` (the loop)
   * - S4
     - ``cand[dir[r]]``, ``factor``, ``average``, centre sample
   * - S5
     - ``blend``, ``L``, ``H``
   * - S6
     - ``PLL``, ``PLH``, ``PHH`` in carry-save form
   * - S7
     - ``PLL``, ``PLH``, ``PHH``
   * - S8
     - water and iodine sums in carry-save form
   * - S9
     - output register ``res_*``

Gaps in the input move only bubbles through S1 to S9.

The decision loop
~~~~~~~~~~~~~~~~~

The loop closes in one cycle because S2 computes the winner for every possible
previous decision in parallel. The loop register then only takes
``dir[r] = w[dir[r - 1]]`` through an ``N_DIRECTIONS``:1 select, or
``w[HALF]`` for row 0. The register holds over bubbles.

``w[p]`` is built from three pairwise comparisons so that the ECO changes only
constants and one operand:

- a neighbour score ``ns[q] = cost[q] + offset`` is formed once per direction,
  with ``offset`` broadcast from TRACK (the penalty in this revision);
- each ``w[p]`` compares ``ns[p - 1]`` with ``cost[p]``, ``ns[p + 1]`` with
  ``cost[p]``, and ``ns[p - 1]`` with ``ns[p + 1]``, each giving separate less
  and equal outputs;
- a final step picks the winner from those six outputs, with the tie rule of
  each comparison as a constant (lowest index in this revision).

Memories
--------

View ring
~~~~~~~~~

Twelve 512x64 macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``) hold the three most
recent views. They form three banks of four, and view ``n`` of a scan is written
into bank ``n mod 3``. Within a bank, the macro is ``channel[7:6]``, the address
is ``{channel[5:0], row[4:2]}`` and the lane is ``row[1:0]``. Lanes are
bit-interleaved: sample bit ``i`` of lane ``k`` is word bit ``4 * i + k``.

- Write: each captured sample is written to its macro at once, with ``A_BM``
  enabling its lane alone.
- Read: two streams read the views ``V - 2`` (the v-1 stream) and ``V - 1``
  (the centre stream) one word per four samples, each with its own bank pointer
  that advances after channel 255. A word's four lanes are selected one per edge
  from ``A_DOUT``, which holds between reads, into a register at the macro pins.
- A macro serves at most one access per edge. A write and a read, or the two
  streams, may share a bank, but never a macro. Every macro therefore has its
  own address register, loaded from the write address or from the address of
  the stream that reads it. At the end of each live view the centre stream reads
  channel 0 of the live view (macro 0) while the write is at channel 255 (macro
  3), and at each view change the v-1 stream starts channel 0 of the bank that
  the centre stream is finishing.
- A stream requests a word only after every sample of it has been written.
- At a restart a stream drops the words still on their way from the ring, since
  its request history is cleared with the buffer, and it sends no request in
  the restart edge or the edge before it. The first write of the new scan
  (bank 0, macro 0) then never meets an old request on that macro.
- Each column carries two 16-bit read buses, one for each stream, registered at
  the column exit and again in the datapath band.

The round trip from a request to the buffer is 6 edges: request register in the
band, address register at the macro pins, macro read, lane register, column
exit, band register. The request register was added after the first placement,
because the request logic and 2 mm of wire did not fit in one cycle ahead of the
address register. One word more covers the four samples of the word in use, so
each prefetch buffer holds 12 samples, and requests are issued on credits that
count the samples in flight.
The buffers run up to 12 samples ahead of the live stream, across view changes,
so no SRAM read latency lies on the result path and one sample per edge holds
with no gap between views.

Registers that drive macro pins take no reset. The logic in front of them is
reset, so the macro goes idle at the next edge after a reset asserts. For a
coefficient write, address, mask and data and their sources take no reset and
hold until the write has finished, and only the strobe is reset, so a write in
progress when ``rst_n`` falls happens once as issued or not at all. ``A_MEN`` is
forced low while ``scan_en`` is high, ``A_DLY`` is tied high and the ``A_BIST_*``
inputs are tied inactive.

Coefficient store
~~~~~~~~~~~~~~~~~

Three 256x64 macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``) hold twelve 14-bit
coefficients per channel. Macro ``j`` holds coefficients ``4j`` to ``4j + 3`` of
channel ``c`` at address ``c``, coefficient ``4j + l`` in bits
``16l + 13 : 16l`` and zeros in bits ``16l + 15 : 16l + 14``. Software loads them
over APB while enable is 0, and the macros keep them through both resets.

The decomposition holds two coefficient register sets, the next and the current.
The coefficients of channel ``c`` are read from the three macros into the next
set when live channel ``c`` captures its row 0, and the parity ``c mod 2``
travels with each sample. The first sample of that parity to enter S7 moves the
next set into the current one, so S8 reads the current set with no select in
front of it. The load of channel ``c`` comes at least ``HALF + 7`` edges before
its first result enters S7 and after the first result of channel ``c - 1`` has
done so, since 32 samples lie between them. A
datapath read has priority over an APB access to the same macros, which waits.

Each coefficient macro has its own pin registers, which load only for an access
to that macro, and its own 14-bit APB read register beside it. An APB read takes
the addressed lane into that register, and the held index selects among the
three registers one edge later. The direct select from ``A_DOUT`` into the
response register crossed the die after the macro's 5.4 ns clock-to-output and
missed the period by 1.6 ns. Run t10 read back through the next-set load
register instead, whose bits then drove 660 fF against a limit of 300 fF, and
one set of pin registers for all three macros left ``u_coef2`` 0.39 ns from its
port registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Uncertainty (hold, setup)
   * - ``clk``
     - 8.620 ns (``func``), 40 ns (``shift``)
     - core, about 3,300, and the fifteen macros
     - 0.05, 0.26 ns
   * - ``pclk``
     - 20 ns (``func``), 40 ns (``shift``)
     - APB bridge, about 150
     - 0.5, 0.5 ns

Both clocks are created on their ports and have no generated clocks. Clock gates
(``vid_clock_gate``, one ``sg13g2_slgcp_1``) stop each ring port's output
register, the window slots, the coefficient set loads and the decomposition
stages when they have nothing to take. The test enable of every gate is
``scan_en``. A macro's ``A_CLK`` is never gated.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge in the band and drives one tree over the whole
core. ``pclk`` enters on the north edge and has a tree of its own in the north
channel. Only Metal5 crosses a macro, and it runs west to east, so every clock
wire between the band and a channel passes through the west strip or a column
gap, as the signal nets do.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - Reached from the band by
   * - band
     - ingress, row windows, cost array, tracker, motion blend, decomposition at
       the east edge, ports of N2 and of the coefficient row
     - the root itself
   * - north channel
     - bridge-side registers, configuration, ports of N1
     - trunk through the west strip and the gaps of the north stack
   * - south channel
     - ports of S2 and S1
     - trunk through the west strip and the gaps of the south stacks
   * - north channel and band, ``pclk``
     - APB bridge, 71 registers, 14 of them (held fields) placed in the band
       beside gap 0
     - its own port on the north edge, through gap 0

The tree builder makes three kinds of branch, and we use it as it comes with the
settings below rather than build trunks by hand:

- A register branch for the 1,571 ungated registers, buffered every 100 um
  from the root with leaves of at most seven sinks.
- A gate branch whose sinks are the 33 clock gates: 12 ring port output gates,
  7 window slots, 4 motion blend stages, 3 tracker stages, 1 cost array stage
  and 6 decomposition gates (``s6`` to ``s9``, next and current set). Each gate
  gets a subtree of its own below it, and the builder balances the gate branch
  against the register branch with delay buffers.
- A macro leaf for each of the fifteen ``A_CLK`` pins, added after the tree. The
  macro pins are taken off the clock before the tree is built, since the builder
  would give them a branch of their own, balanced by delay chains, which clocked
  them about 0.4 ns after their port registers. After the tree each macro gets
  its own ``sg13g2_buf_16``, a sibling of the ungated leaf buffer nearest its
  pin. It takes that leaf's input net and is placed beside that leaf's buffer,
  so ``A_CLK`` sees a leaf's arrival over a short wire. The nearest leaf is
  taken by distance and then by name, and a parent that already drives eight
  loads takes no more. A leaf more than 150 um from the pin stops the flow.

The fanout limit of 8 holds on the clock too. After the tree, a clock buffer
with more than eight loads keeps the eight westmost, and a sibling on its input
net takes each further eight.

Scan shift uses the same tree at 25 MHz with every gate held open by
``scan_en``. Chain 8 is clocked by ``pclk``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - buffer
     - ``sg13g2_buf_16`` only
     - the platform's list
   * - sink clustering
     - on, 7 sinks a leaf
     - the Liberty fanout limit is 8, and each leaf keeps one place for the
       ECO's registers (R9)
   * - buffer distance
     - 100 um
     - the root must be buffered along a 2.5 mm core
   * - clock net repair
     - on
     - long trunks to the channels
   * - obstruction-aware buffering
     - on (the builder's default)
     - keeps tree buffers off the macros. Turned off, the tree was no better
       (run c2)
   * - level balancing, leaf diameter
     - off, builder's default
     - ``-balance_levels`` and a leaf diameter of 50 um gave the same tree as
       without them (runs c1 and c3)
   * - non-default rule
     - none
     - the global router gave up the double-width rule one net at a time,
       each after thirty more passes (run t16)

Targets for the tree, measured by ``scripts/clock_report.py`` on the extracted
wires of the final database at the slow and fast corners:

- no clock pin slower than 150 ps (slew)
- no clock net joining cells on both sides of a macro stack
- ``clk`` skew at most 0.40 ns at the slow corner
- R10, every ``A_CLK`` within 0.3 ns of its port registers at both corners
- the number of hold buffers that repair inserts after the tree is reported

Resets
~~~~~~

Both resets are active low, assert asynchronously and are released through a
two-flop ``vid_reset_sync`` in their own domain. ``test_mode`` bypasses both
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone it does
     - Minimum length
   * - ``rst_n``
     - clears every core register but those at macro pins and the held APB
       fields, so enable is 0, the configuration takes its reset values, STATUS
       is clear and the pipeline empty. Coefficients stay. Samples are dropped
       and ``res_valid`` is 0 until the synchronizer releases. APB accesses end
       with ``apb_pslverr`` and no effect while the core is in reset, and one in
       progress when it falls ends with ``apb_pslverr`` and has taken effect once
       or not at all. ``pclk`` logic is untouched.
     - 80 ns (four ``pclk`` periods), so that the core reset state is seen by
       the two-flop synchronizer in ``pclk``
   * - ``presetn``
     - clears the APB bridge. ``apb_pready`` and ``apb_pslverr`` stay 0 and no
       access is accepted while it is low. An access in progress takes effect
       once as issued or not at all, and its response is lost. An access that
       starts after ``presetn`` rises is served. Processing continues
       undisturbed.
     - 80 ns (four ``pclk`` periods), for its synchronizer and the bridge state

A reset that is shorter than its minimum length still clears its own domain, but
the other domain may not see it.

Clock crossings
~~~~~~~~~~~~~~~

An APB access reaches the core by a four-phase request and acknowledge through
``vid_sync``. Address, write data and direction load in ``pclk`` only when a
request starts, take no reset, and hold while the request is high. The core
performs the access once when it sees the request rise, holds the read data and
error flag until the request falls, and then drops the acknowledge. The bridge
starts a new request only after it has seen the acknowledge low. The core reset
state crosses into ``pclk`` through a third ``vid_sync``. After a core reset the
core ignores a request that is still high until it has fallen once. The
configuration and status registers live in ``clk``, so no static crossing
exists.

Scan
----

Full scan replaces every flop with a scan flop. Nine chains are stitched by placement: chains 0 to 7 on ``clk``
and chain 8 on ``pclk``, so no chain mixes domains and no lockup latch is
needed. No chain ends on a synchronizer's first stage. A chain takes its flops
zone by zone (south channel, band, north channel) and crosses each macro stack
at most once, since a link across a stack is routed through a column gap. Scan
shift runs at 25 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` stays
high through the test, while ``scan_en`` falls for capture and rises again with
both clocks running, so it is timed against each clock in shift mode.

Floorplan
---------

The outline is a rectangle of about 2:1, long along west-east. The twelve view
macros stand in three columns of 784.48 um, one column per bank, with a strip of
40 um at the west and gaps of 45 um between columns. Only Metal5
crosses a macro, west to east, so north-south wiring uses the strip and the
gaps. From north to south:

.. list-table::
   :header-rows: 1

   * - Band
     - Content
     - Orientation
   * - north channel, 30 um
     - APB pins, bridge and registers, ports of row N1
     -
   * - N1
     - view macros, group 0 (``channel[7:6] = 0``) of banks 0 to 2
     - MX, pins north
   * - N2
     - view macros, group 1, back to back with N1
     - R0, pins south
   * - datapath band, 312 um
     - ingress (west), windows, cost array, tracker, motion, decomposition,
       output register (east); ports of N2 and of the coefficient row
     -
   * - coefficient row
     - coefficient macros 0 to 2
     - MX, pins north
   * - S2
     - view macros, group 2, back to back with the coefficient row
     - R0, pins south
   * - south channel, 40 um
     - ports of S2 and S1
     -
   * - S1
     - view macros, group 3, on the south core edge
     - MX, pins north

The outline follows from the rows and from what must cross the stacks. Only
Metal5 crosses a macro, so every net between the band and a channel runs north
or south through the west strip or a column gap. The ports of a channel's macros
face it, so each stack is crossed by the read buses of its channel's ports (16
bits a port), the write and request buses into them (about 60 bits a column)
the APB bridge's held fields and the configuration, and a few control nets. In
the placed database of run t14 that is 164 nets across the north stack and 156
across the south stack, besides 83 nets of the reset, scan enable, test mode and
their buffer trees that cross both. Before the chains were ordered zone by zone, scan stitching by
position alone added about 230 more, which is why run t10 needed 80 um gaps. Now
flop-to-flop links cross a stack 3 times in all.

We size each opening from a placement and its global route (runs f1 to f3 and
t11 to t14 in runs/):

- A west strip of 40 um and column gaps of 45 um, with bank 2 on the east core
  edge. At 35 um gaps with a 30 um strip on both sides the route overflowed at
  the macro edges (83), and at 30 um gaps with 25 um strips it overflowed 288
  times and the placed slack fell by 3 ns. At 45 um gaps the overflow was 3.
- A band of 312 um. It holds 0.481 mm2 of cells at placement, 64.0% of its
  area clear of keep-outs (run t14), against the 65% limit that leaves room for
  the tree and repair.
- A south channel of 40 um. It holds the ports of S1 and S2 (0.039 mm2) in the
  seven whole rows between their keep-outs (0.066 mm2, 59%).
- A north channel of 30 um. It holds the ports of N1, the APB bridge and the
  registers (0.028 mm2) in seven whole rows (0.066 mm2, 43%).
- Stack edges placed against the 7.2 um cells of global route. A view macro's
  pin edge must leave most of its routing cell free: with the channels at 44
  and 34 um (run t12) every stack above S1 moved up one row, the N2 pin edge
  fell 2.34 um into its cell instead of 5.76 um, and global route overflowed
  2,601 times over the north stack against 67.
- A keep-out of 6 um on a macro's pin edge and 2 um on its sides. The pins lie
  on Metal2 along the bottom edge, and 6 um leaves their access free of cells.
  The global route showed no overflow at the pin edges.
- A target density of 0.65 in the placer, so the band keeps its own logic.

Each stack starts on a row, so the heights snap up to the 3.78 um row grid, and
the core margins are 18.24 um west and east and 18.90 um south and north. The
outline is then 2,521.44 x 1,311.66 um (3.31 mm2, 1.92:1). The cells without
repair buffers (0.513 mm2) fill 51.0% of the core less the macros and keep-outs
(1.005 mm2) at the start, against the planned 52%.

Pins: detector inputs, ``clk`` and ``rst_n`` on the west edge in the band, the
test ports on the west edge south of them, results on the east edge in the band,
``pclk``, ``presetn`` and APB on the north edge.

Power
-----

The grid has Metal1 rails, Metal5 straps west to east and TopMetal1 straps north
to south, with the supply pins on TopMetal1. TopMetal2 is left to the chip. Over
each SRAM a macro grid of Metal5 straps crosses its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins, and ``VDDARRAY!`` joins ``VDD``. The static
drop is at most 2% on each rail at the sustained workload's power, fed at the
TopMetal1 pins. That is the block's share, since the chip's drop adds to it.

ECO revision
------------

The ECO revision adds a margin in TRACK[15:8] and changes the tie rule.

- A neighbour ``q`` of ``p`` can win only if ``cost[q] + margin < cost[p]``.
- Ties go to the direction nearer straight across (smaller ``|q - HALF|``), and
  at equal distance to the lower index.

The penalised minimum still decides: the winner is the candidate with the lowest
score under the new tie rule, and it stands only if it is ``p`` or passes the
margin test. Otherwise ``p`` stays. In ``w[p]`` this makes the offset
``max(penalty, margin)``, qualifies each equal output against ``p`` by
``margin < penalty``, and changes the tie constants. The offset and the flag are
registered where TRACK is written, in the north channel, and the band's copy
register of the penalty carries the offset while one more copies the flag, so
the tracker's score path is the base's and the effect comes in the same cycle
as the penalty's. Both new registers reset to 0: the offset is held as its
difference from the reset penalty (``^ 8'h10``) and the flag inverted, since the
ECO's patch script cannot add a register that resets to 1. The loop and the
floorplan do not change. Release 1.0's form, which formed the offset and the flag
in the tracker from the band's copies of the penalty and the margin, missed setup
in the score path (release 1.2 run: -1.695 ns).
The RTL change is the patch in eco/, and the revision is made from the routed
base database by a script.
