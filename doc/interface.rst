Shandur-VID interface
=====================

These notes give what is seen at the ports and registers of ``shandur_vid``. The
function behind them, the pipeline and the resets are in the Shandur-VID
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 116 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``det_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample is present
   * - ``det_data``
     - in
     - 16
     - ``clk``
     - west
     - log projection, U4.12
   * - ``det_view_start``
     - in
     - 1
     - ``clk``
     - west
     - channel 0 row 0 of a view
   * - ``det_row_start``
     - in
     - 1
     - ``clk``
     - west
     - row 0 of a channel
   * - ``det_energy``
     - in
     - 1
     - ``clk``
     - west
     - tube voltage of the view, 1 for high; read with ``det_view_start``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result is present
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - ``{iodine, water, H, L}``, 16 bits each
   * - ``res_view_start``
     - out
     - 1
     - ``clk``
     - east
     - result of channel 0 row 0 of a view
   * - ``res_row_start``
     - out
     - 1
     - ``clk``
     - east
     - result of row 0 of a channel
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 15
     - ``pclk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - north
     - end of access, error response
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - bypasses both reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - west
     - scan shift, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - chains 0 to 7 ``clk``, chain 8 ``pclk``
     - west
     - scan chains

In functional mode ``test_mode`` and ``scan_en`` are 0. There is no
back-pressure on either stream. While ``res_valid`` is 0 the other result
outputs hold their last values, and all are 0 after a core reset.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
   * - ``det_*``
     - ``func``
     - input delay 3.9 ns after ``clk`` (offset and gain correction block)
   * - ``res_*``
     - ``func``
     - output delay 3.4 ns before ``clk`` (slice packer)
   * - ``apb_*``
     - ``func``
     - 10 ns each way against ``pclk``
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 10 ns each way against the chain's clock
   * - ``scan_en``
     - ``shift``
     - input delay 10 ns against each of ``clk`` and ``pclk``
   * - ``test_mode``
     - ``shift``
     - none: set before the first shift and held to the end of the test

Every port is driven by ``sg13g2_buf_2`` and loaded by 15 fF, but for the clock
ports, which are driven by ``sg13g2_buf_8``. The latency from the capture of the
last sample that a result depends on to its output register is at most
``9 + HALF`` edges of ``clk`` (12 at ``N_DIRECTIONS = 7``). A result leaves
exactly 9 edges after its centre event, so the packer can tag the gantry angle
at a fixed offset.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Every register is 32 bits, and bits
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
   * - 0x0000
     - CONTROL
     - 0
     - enable: a rising edge starts a scan
     - RW
     - 0
   * -
     -
     - 1
     - clear: writing 1 clears the sticky STATUS bits; reads 0
     - W
     - 0
   * - 0x0004
     - STATUS
     - 0
     - idle: no result is in flight; rows of views 0 and 1 count, although
       they give no result
     - RO
     - 1
   * -
     -
     - 1
     - view-length error, sticky
     - RO
     - 0
   * -
     -
     - 2
     - tag-order error, sticky
     - RO
     - 0
   * -
     -
     - 3
     - energy-order error, sticky
     - RO
     - 0
   * - 0x0008
     - TRACK
     - 7:0
     - penalty added to a neighbour's cost
     - RW
     - 0x10
   * -
     -
     - 15:8
     - reserved, read 0 (the margin of the ECO revision, reset 0)
     - RO
     - 0
   * - 0x000C
     - MOTION
     - 15:0
     - threshold
     - RW
     - 0x0100
   * -
     -
     - 23:16
     - slope
     - RW
     - 0x40
   * - 0x0010
     - VIEW_COUNT
     - 15:0
     - views started in the current scan, saturating at 0xFFFF
     - RO
     - 0
   * - 0x4000 + 64c + 4k
     - COEF
     - 13:0
     - coefficient ``k`` (0 to 11) of channel ``c`` (0 to 255)
     - RW
     - none

A write to a read-only register has no effect and ends with OKAY. The
coefficients are kept in SRAM, so they keep their values through both resets
and are unknown after power-up.

APB access
~~~~~~~~~~

The bridge is an APB3 slave with wait states. It starts the request into the
core in the first access phase (``apb_psel`` and ``apb_penable`` high) and holds
``apb_pready`` low until the core has answered. With the clocks at their
frequencies an access takes at most 10 ``pclk`` cycles. ``apb_prdata`` is 0 on
writes and on errors.

An access ends with ``apb_pslverr`` and has no effect in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - offset not in the table above, including ``k`` 12 to 15
     - error, no effect
   * - COEF access while CONTROL.enable is 1
     - error, no effect, the macros are not touched
   * - any access while the core is in reset
     - error, no effect. The core counts as in reset until its released reset
       state has crossed into ``pclk``: an access whose setup phase starts at
       the first rising edge of ``pclk`` after ``rst_n`` rises ends with an
       error, one that starts at the fifth edge or later is served, and one in
       between may end either way
   * - access in progress when ``rst_n`` falls
     - error; the access has taken effect once or not at all, so software must
       repeat a coefficient write. An access that the core had already
       acknowledged before the reset state reached ``pclk`` (up to about three
       ``pclk`` cycles before it ends) ends with OKAY and has taken effect once
   * - access in progress when ``presetn`` falls
     - no response; the access takes effect once as issued or not at all

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Outcome
   * - APB and the datapath on the coefficient macros
     - cannot meet while enable is 1, since COEF accesses are refused. After
       enable falls, a datapath read already issued finishes first and the APB
       access waits for it.
   * - APB writes TRACK or MOTION in mid-scan
     - applies to later results; up to three results around the change may use
       either value, and which is not defined. Each field switches on its own,
       so such a result may combine old and new fields
   * - APB clears enable in mid-view
     - samples are dropped from the edge at which the core applies the write,
       which is not defined; rows not yet centred give no result; results in S1
       to S9 leave
   * - APB sets enable
     - a new scan starts: view count 0, windows and buffers empty, samples
       dropped until the next ``det_view_start``
   * - CONTROL.clear and a new error in the same edge
     - the new error is kept
   * - view-ring write and a stream read on one bank
     - allowed, always on different macros
   * - the two read streams on one bank at a view change
     - allowed, always on different macros
   * - APB accesses while the core is in reset
     - error, no effect
   * - a request still high when the core leaves reset
     - ignored until it has fallen once

Malformed views
~~~~~~~~~~~~~~~

A malformed view restarts the scan and sets a sticky STATUS bit. The acceptance
table in the specification gives the cases. In short:

- a view that is short (``det_view_start`` before 8,192 samples) sets the
  view-length error, and the early ``det_view_start`` sample becomes view 0 of
  the new scan;
- a view that is long (a sample after 8,192 without ``det_view_start``) sets the
  view-length error, and samples are dropped until the next ``det_view_start``;
- ``det_row_start`` on the wrong sample, or ``det_view_start`` without
  ``det_row_start``, sets the tag-order error, and samples are dropped until the
  next ``det_view_start``;
- two complete views of one energy set the energy-order error, and the second
  becomes view 0 of the new scan.

Results of rows that had not reached the centre of the window are lost, and the
new scan gives results from its view 1 on, during its view 2.
