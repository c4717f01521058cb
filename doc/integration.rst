Shandur-VID integration notes
=============================

Shandur-VID is the view-interpolation and basis-decomposition block of a fast
kV-switching dual-energy CT acquisition processor. It is one flat hard block,
``shandur_vid``, in IHP SG13G2 with fifteen SRAM macros, which takes one
detector sample per ``clk`` cycle at 116 MHz on its west edge, returns water and
iodine line integrals on its east edge and is configured over APB3 from the
north.

The function and the registers are in the Shandur-VID specification and the
Shandur-VID interface notes. Here we give what the chip needs to place the block
and connect it. Coordinates are in um from the south-west corner of the outline,
and the placed figures are from the placed database of run t17. Release 1.1
keeps its outline, pins and macro places.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - Box
     - South-west corner
     - North-east corner
     - Size
   * - outline
     - 0, 0
     - 2,521.44, 1,311.66
     - 2,521.44 x 1,311.66 um (3.31 mm2, 1.92:1)
   * - core
     - 18.24, 18.90
     - 2,503.20, 1,292.76
     - 2,484.96 x 1,273.86 um

The core holds the three macro columns with their strip, gaps and channels
(Shandur-VID specification, Floorplan). A margin of 18.24 um on the west and
east and 18.90 um on the south and north around it gives the outline.

The chip must respect these keep-outs:

- Signals inside the block use Metal1 to Metal5, and its supply straps use
  TopMetal1. The LEF obstructs Metal1 to TopMetal1 over the whole outline.
- TopMetal2 is left to the chip, for its own grid and for signals that cross the
  block.
- The block's supply pins are its TopMetal1 straps (see Power). The chip
  connects to them from TopMetal2.

Pins
----

All 195 signal pins are on the west, north and east edges, and none is on the
south edge. The floorplan script fixes each pin group to a stretch of its edge:

- On the west and east edges the stretch is the datapath band less 6 um at top
  and bottom, from 569.38 to 870.96. The detector group takes the west edge
  above 720.17 and the test group the west edge below it.
- On the north edge the stretch is the middle macro column, from 888.48 to
  1,672.96. It holds APB, ``pclk``, ``presetn`` and the ports of the ``pclk``
  scan chain.

Within its stretch the pin placer orders the pins after the placement, so the
bits of a bus are not in order and can move from one run to the next. The LEF
gives the place of every pin. The table below was written by
``scripts/pin_groups.py`` from the placed database with this command, and
``--ports`` adds a row for every port::

   openroad -python -no_splash -exit scripts/pin_groups.py build/flow/results/ihp-sg13g2/shandur_vid/base/3_place.odb

Positions run along the edge, y on the west and east edges and x on the north
edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
     - From (um)
     - To (um)
     - Count
   * - detector
     - ``det_data[15:0]``, ``det_energy``, ``det_row_start``, ``det_valid``, ``det_view_start``, ``rst_n``, ``clk``
     - west
     - Metal3
     - 720.30
     - 870.66
     - 22
   * - test
     - ``scan_out[7:0]``, ``test_mode``, ``scan_in[7:0]``, ``scan_en``
     - west
     - Metal3
     - 569.94
     - 719.46
     - 18
   * - apb
     - ``apb_prdata[31:0]``, ``apb_paddr[14:0]``, ``apb_penable``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[31:0]``, ``apb_pwrite``, ``presetn``, ``scan_out[8]``, ``pclk``, ``scan_in[8]``
     - north
     - Metal2
     - 889.44
     - 1672.80
     - 88
   * - result
     - ``res_data[63:0]``, ``res_valid``, ``res_row_start``, ``res_view_start``
     - east
     - Metal3
     - 611.10
     - 832.86
     - 67

Every pin is 0.20 um wide and reaches 0.72 um into the outline. The closest pins are 0.84 um apart on
Metal3 on the west and east edges and 0.96 um apart on Metal2 on the north edge.
``clk`` is at y 870.66, the top of the detector group, and ``pclk`` at x
1,043.04.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty, setup and hold
   * - ``clk``
     - ``func``
     - 8.620 ns (116 MHz)
     - 0.26, 0.05 ns
   * - ``pclk``
     - ``func``
     - 20.0 ns (50 MHz)
     - 0.5, 0.5 ns
   * - ``clk``, ``pclk``
     - ``shift``
     - 40.0 ns (25 MHz)
     - as in ``func``

Both clocks are created on their ports and have no generated clocks. ``pclk`` is
asynchronous to ``clk``, and the block synchronizes every crossing itself, so
the chip needs no phase relation between them. Timing uses derates of 0.95 early
and 1.05 late on cell and net delays.

Either clock may run slower than rated or stop. An APB access waits while
``clk`` is stopped, and ``rst_n`` ends it with an error. The cycle counts of APB
accesses and of the release of ``rst_n`` hold at the rated frequencies.

In ``func`` the constraints hold ``scan_en`` and ``test_mode`` at 0 and give the
ports these budgets outside the block (minimum delay 0 ns on every one):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay outside the block
   * - ``det_*``
     - ``clk``
     - input 3.9 ns (offset and gain correction block)
   * - ``res_*``
     - ``clk``
     - output 3.4 ns (slice packer)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - input 10.0 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output 10.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 2.155 ns each way, a quarter of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 5.0 ns each way, a quarter of the period

At 8.62 ns this leaves the block 4.72 ns from ``det_*`` to its first registers
and 5.22 ns from its last registers to ``res_*``, before the 0.26 ns setup
uncertainty. The constraints assume ``sg13g2_buf_8`` driving each clock port,
``sg13g2_buf_2`` driving every other input and 15 fF on every output.

Note that the port delays are taken against the clock as it arrives at the
block's registers, not at the clock port. The written SDC of each mode gives
every delay a ``-reference_pin`` on the clock pin of one register, chosen for
the mean clock arrival over the slow and fast corners. The chip's tree must
therefore deliver the neighbours' clock with the latency of the block's own
tree, which the Liberty models carry as the clock tree path of each clock.

In ``shift`` both clocks run at 40 ns with ``test_mode`` held high and
``scan_en`` free, so that shift, capture and the switch between them are timed.
The scan ports have 10 ns each way against their chain's clock. ``scan_en``
reaches the scan flops and clock gates of both clocks and has an input delay of
10 ns against each; its paths from one clock's delay to the other clock's
registers are bounded by one shift period, with no hold check. ``test_mode`` is
static: the test program sets it before the first shift and holds it to the end
of the test, so it has no budget and is not timed. ``det_*``, ``res_*`` and
``apb_*`` keep their ``func``
budgets, so the neighbouring blocks need no mode of their own. With
``test_mode`` high both resets reach every register directly, so the test
program must hold ``rst_n`` and ``presetn`` inactive (high) while the chains
shift and change them only with both clocks stopped. Only ``func`` and
``shift`` are constrained.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Alone it clears
   * - ``rst_n``
     - ``clk``
     - 80 ns
     - every core register but those at the macro pins and the held APB fields.
       The coefficients stay.
   * - ``presetn``
     - ``pclk``
     - 80 ns
     - the APB bridge. Processing goes on undisturbed. An access that starts
       after ``presetn`` rises is served.

Both resets are active low, assert asynchronously and are released through a
two-flop synchronizer in their own domain, so the chip can drive them from any
clock or from none. The minimum lengths are the specification's (Shandur-VID
specification, Resets). Four ``pclk`` periods let the other domain see the
reset as well, and a shorter pulse still clears its own domain. In ``func`` the
path from each reset port to its synchronizer is bounded by one core period
(8.62 ns), with no removal check.

After ``rst_n`` rises, an access whose setup phase starts at the first rising
edge of ``pclk`` after ``rst_n`` rises ends with an error, one that starts at
the fifth edge or later is served, and one in between may end either way. The
coefficients are kept in SRAM, so they survive both resets and are unknown after
power-up.

Scan
----

Every flop is a scan flop on one of nine chains, stitched after placement.
Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, so no chain mixes clocks
and none needs a lockup latch. No chain ends on the first stage of a
synchronizer. The ECO revision puts each of its new registers into a chain of
its own clock at its placed location, at the link that keeps the chain's zone
order (no link turns back across a macro stack) and adds the least wire; its
scan enable goes on a net of the ``scan_en`` tree that reaches enables of the
same clock alone. The lengths below are those that ``scripts/scan_shift.py``
traced and shifted on the final databases of both revisions in release 1.6,
and they change with each placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports, edge
     - Registers, base
     - Registers, ECO revision
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``, west
     - 443
     - 443
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``, west
     - 444
     - 444
   * - 2
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``, west
     - 443
     - 444
   * - 3
     - ``clk``
     - ``scan_in[3]``, ``scan_out[3]``, west
     - 444
     - 446
   * - 4
     - ``clk``
     - ``scan_in[4]``, ``scan_out[4]``, west
     - 443
     - 443
   * - 5
     - ``clk``
     - ``scan_in[5]``, ``scan_out[5]``, west
     - 444
     - 444
   * - 6
     - ``clk``
     - ``scan_in[6]``, ``scan_out[6]``, west
     - 443
     - 445
   * - 7
     - ``clk``
     - ``scan_in[7]``, ``scan_out[7]``, west
     - 444
     - 457
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``, north
     - 71
     - 71

That is 3,619 registers in all in the base and 3,637 in the ECO revision. ``make
signoff`` shifts the chains of both revisions and holds both to the scan rules,
which both pass. ``scan_en`` is also the test enable of every clock gate. It
disables the SRAMs while it is high, and their BIST inputs are tied inactive, so
the chip has no test access to the SRAMs through the block.

Power
-----

The grid has Metal1 rails on the cell rows, TopMetal1 straps north to south and,
over each SRAM only, Metal5 straps west to east that cross the macro's Metal4
supply pins. ``VDDARRAY!`` of the SRAMs joins ``VDD``, so the block has one
supply pair.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width
     - x of the first and last
     - Pitch
     - y
   * - ``VSS``
     - TopMetal1
     - 36
     - 2.2 um
     - 34.10, 2,454.70
     - 69.16 um
     - 18.27 to 1,292.98
   * - ``VDD``
     - TopMetal1
     - 36
     - 2.2 um
     - 38.30, 2,458.90
     - 69.16 um
     - 18.68 to 1,293.39

Each ``VSS`` strap has its ``VDD`` strap 2.0 um to the east, and twelve pairs
span one macro column pitch (829.92 um). The straps run the height of the core,
so the chip's TopMetal2 grid can meet them anywhere along it.

The static drop inside the block may take at most 2% of the supply on each rail,
at the sustained workload's power, with the block fed at its TopMetal1 pins.
That limit is the specification's and is the block's share, so the chip's own
drop adds to it. The README (Targets and results) gives 0.153% (1.84 mV) at
33.78 mW from the sign-off of release 1.2.

Views
-----

We hand over the same views for both revisions. ``make views`` writes those of
the base revision into ``build/handoff`` from the routed and repaired database,
and ``make views VIEW_VARIANT=eco HANDOFF_DIR=build/handoff-eco`` writes those
of the ECO revision into ``build/handoff-eco``. ``make signoff`` runs both, and
every corner has a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - layout
     - ``shandur_vid.gds``
     - the flow's final GDS, with the kit's SRAM layouts merged in
   * - abstract
     - ``shandur_vid.lef``
     - outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to
       TopMetal1
   * - netlist
     - ``shandur_vid.v``
     - Verilog without the physical-only cells
   * - timing models
     - ``shandur_vid_slow.lib``, ``shandur_vid_typ.lib``, ``shandur_vid_fast.lib``
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
   * - parasitics
     - ``shandur_vid_slow.spef``, ``shandur_vid_typ.spef``, ``shandur_vid_fast.spef``
     - extracted from the routed database at each corner
   * - constraints
     - ``shandur_vid.func.sdc``, ``shandur_vid.shift.sdc``
     - each mode's constraints as written by the timer

Some of these views are estimates or rest on the kit's views:

- The SRAM timing in the models comes from the kit's Liberty for the two macros,
  which at the fast corner is given at -55 C against -40 C for the cells. The
  SRAM layouts and abstracts are the kit's.
- The flow has one set of RC rules. The slow and fast parasitics scale the
  extracted capacitance by 1.12 and 0.88, as the sign-off does.
- The timing models are written from the flow's constraints, which leave
  ``scan_en`` and ``test_mode`` free, so they hold the ``func`` and the
  ``shift`` arcs. They leave out the constraints' port drivers, so the chip's
  own drivers apply.
- The README (Targets and results) records DRC without the deck's density
  rules and LVS with the SRAMs as black boxes.

The ECO revision keeps the base's pins, outline, cell places, clock tree and
TopMetal1 and TopVia1 shapes, and its sign-off checks them against the base. Its
views therefore replace the base's without moving the block. The LEF of this
floorplan gives ``SIZE 2521.44 BY 1311.66``, and views with another size come
from an older floorplan.

Open items
----------

Release 1.6 is not signed off. Both revisions end SIGNOFF PASS in the
sign-off command, and the project's clock targets are missed
(``scripts/clock_report.py``, in the table below). Release 1.6's clean build
(``runs/release-1.6.rst``) times ``scan_en`` in ``shift`` and shifts the chains
of both revisions and holds them to the scan rules. The base: 29 checks
pass; setup +0.045 ns and hold +0.025 ns at their worst corners, no slew,
capacitance or fanout miss, register clock pins at most 101.2 ps. The ECO
revision: 30 checks pass, frozen among them; setup +0.009 ns and
hold +0.022 ns at their worst corners, no slew, capacitance or fanout miss,
register clock pins at most 108.4 ps, 1.542% of the base's cells added
or moved. ``scan_en`` meets its 10 ns budget against each clock in both (hold
+0.085 ns at its worst, at the fast corner). The list of open misses comes
from ``signoff/pending`` and the README's table (Targets and results), which
hold their current figures and causes.

.. list-table::
   :header-rows: 1

   * - Revision
     - Miss
     - Figure
   * - base
     - ``clk`` skew at the slow corner (the project's own target)
     - 1.120 ns for 0.40
   * - base
     - ``A_CLK`` against its port registers (R10, the project's own target)
     - 8 macros at the slow corner, 2 at the fast, worst 0.475 ns for 0.3

The ECO revision keeps the base's clock tree (sign-off's frozen check) and adds
18 registers on its leaves. ``scripts/clock_report.py`` was run on the base
only; sign-off's own clock skew figure for the ECO revision is 1.118 ns at the
slow corner, against 1.120 ns for the base.

The clock figures are the project's targets for the tree, not sign-off's:
sign-off's port skew (0.174 ns for ``clk``, 0.217 ns for ``pclk``, slow) and
clock pin slew pass. The ``scan_in[8]`` port now drives a buffer beside the
port, so the chip's driver sees that buffer and a short wire.

The views of both revisions come from release 1.6's clean build. The base's
stage databases match the hashes on record from earlier releases (synthesis,
tree, detailed route and route repair) up to the second last-violation pass,
whose routing now takes 8 more nets; its sign-off figures differ from release
1.5's by a few ps.
