Runs t23 to t25: last violations on the routed base, and the ECO's last route
=============================================================================

All three start from release 1.1's base (commit ca3e611, built in build A of
``runs/release-1.1.rst``): the routed and repaired database
``5_2_route_repair.odb``, which sign-off found 0.169 ns short of setup on 5
endpoints, with 2 capacitance misses and 18 ``pclk`` register clock pins over
150 ps of slew.

t23: leaf buffers moved to their registers at the tree (not kept)
-----------------------------------------------------------------

The ``pclk`` leaves of the APB registers at the north edge had their buffers
in the band, 400 to 560 um away across the north stack (``clkbuf_4_8_0_pclk``
to ``clkbuf_4_11_0_pclk``, from the tree builder itself: ``4_cts.odb`` has them
there). A step added to the tree script moved every leaf buffer whose
registers' mean lay over 100 um away to that mean (34 buffers), on the same
placement, at 4 threads. The project's clock report on the placement estimate,
against release 1.1's tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk skew, slow (ns)
     - pclk registers, slow (ns)
     - clock nets across a stack
   * - release 1.1
     - 0.480
     - 1.126 to 1.295
     - 35
   * - t23
     - 0.494
     - 1.130 to 1.313
     - 34

The estimate does not show the long routed wire, so the move gains nothing
there. It was not kept in the tree step, which stays as release 1.1 built it;
the same move is made on the routed database instead (t25), where the
extraction shows which leaves are slow.

t24: repair on extracted wires alone (scratch trials)
-----------------------------------------------------

On the same database with its extraction read (no placement estimate), run in
scratch sessions at 4 threads:

- ``repair_timing -sequence sizeup`` stopped at once with a segmentation fault
  in ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``,
  with or without ``estimate_parasitics``. After ``global_route
  -start_incremental`` it ran: 4 cells upsized, -0.169 to -0.036 ns, and each
  resized cell's net kept its extracted capacitance (``_45943_``'s net 0.104 pF
  before and after, as ``report_net`` showed).
- ``insert_buffer`` names its cell with a number appended
  (``last_cap_09674``), and leaves the extracted wire on the driver's side until
  the nets are routed again, so a session cannot judge such a buffer. Taking
  one out again with ``remove_buffers`` stopped in the global router
  (GRT-0703).
- The whole stage in one session: the antenna repair after the reroute, in the
  session that had started the incremental global route, rewrote most guides
  (317,939 read against about 371,000), and the next detailed route reached
  17,105 violations at 60%. It was stopped. Editing and routing are now separate
  sessions.

t25: the last-violation stage, two passes (kept)
------------------------------------------------

``flow/shandur_vid/last_fix.tcl``, ``last_fix_route.tcl`` and
``last_fix_finish.tcl`` (commits 4788ced to 5986018), run by ``make`` after the
route repair at the pinned 7 threads, in build A's work folder: the stamps of
every earlier stage were unchanged, so synthesis to the route repair are
release 1.1's. From the stage's own reports (each line read on a fresh
extraction of the pass's input; "sized" and "fixed" are this session's view,
which still has the extracted wires of the nets that it changed)::

    pass 1
    before    slow max -0.169   -1.338 | fast min  0.041 | setup endpoints 20 | hold endpoints 0 | slew 0 | cap 2 | slow clock leaves 8
    sized     slow max -0.065   -0.123 | fast min  0.041 | setup endpoints 3 | hold endpoints 0 | slew 0 | cap 1 | slow clock leaves 8
    fixed     slow max -0.135   -0.319 | fast min  0.041 | setup endpoints 3 | hold endpoints 0 | slew 0 | cap 1 | slow clock leaves 8
    moved 7 clock leaf buffers | resized 1 and buffered 1 capacitance misses | 3 setup buffers | 45 nets to route again | 48 s
    rerouted 45 nets
    routed    slow max  0.046    0.000 | fast min -0.099 | setup endpoints 0 | hold endpoints 18 | slew 0 | cap 0 | antenna nets 0
    pass 2
    before    slow max  0.046    0.000 | fast min -0.099 | setup endpoints 0 | hold endpoints 18 | slew 0 | cap 0 | slow clock leaves 2
    hold      slow max  0.046    0.000 | fast min  0.039 | setup endpoints 0 | hold endpoints 0 | slew 0 | cap 0 | slow clock leaves 2
    moved 1 clock leaf buffers | resized 0 and buffered 0 capacitance misses | 0 setup buffers | 74 nets to route again | 100 s
    rerouted 74 nets
    routed    slow max  0.045    0.000 | fast min  0.031 | setup endpoints 0 | hold endpoints 0 | slew 0 | cap 0 | antenna nets 0

Pass 1 moved the four ``pclk`` leaf buffers of the APB registers 411 to 563 um
to their registers, and three ``clk`` leaves or delay buffers 167 to 336 um;
resized ``u_ring_b0_g0.read_data[4]`` to ``sg13g2_sdfrbpq_2``; put a buf_8 at
the ``scan_in[8]`` port; and put buf_8 cells beside three weak drivers that
slewed 1.52 to 1.82 ns on failing paths (``_46175_``, ``_69470_``
``_66370_``). The moved leaves shifted clock arrivals, and 18 scan inputs
(``u_ring_b0_g1.read_data[8..15]/SCD`` worst, -0.099 ns) missed hold; pass 2
repaired them. Both passes' routes ended with 0 violations and 0 antenna nets.
The stage took about 30 minutes in all, most of it in the two detailed routes
and their antenna rounds.

The router's violation report
-----------------------------

``eco_route_violating_nets`` (``flow/shandur_vid/violations.tcl``) reads a
report of ``detailed_route -output_drc`` and returns the signal nets to route
again; it stops on anything it does not understand. Run by hand in OpenROAD on
release 1.1's routed base with four written reports:

- release 1.1's ECO short (one violation, ``net:_09106_ net:VSS``): 1
  violation, net ``_09106_``;
- the same with a line ``something else``: FLW-0959, line 3 not understood;
- a short between ``net:VDD`` and ``net:VSS`` only: FLW-0958, no signal net to
  route again;
- a source ``pin:X``: FLW-0957, source not understood.

The ECO's last route in a session of its own
--------------------------------------------

``eco.tcl`` now writes the routed revision with the router's last report, and
``eco_finish.tcl`` in a new session routes the signal nets of its violations
again, checks, fills and writes ``6_1_fill.odb``. On release 1.1's base with
release 1.0's patch (build B of release 1.1, commit 4788ced's ECO files, 7
threads): 707 cells added, 310 swept, 1,373 nets rerouted; the last report had
8 violations on ``_09106_``, the new session routed that net again and ended
with 0 violations and 0 antenna nets::

    [INFO FLW-0956] .../6_0_eco_routed_drc.rpt: 8 violations on 1 signal nets.
    [INFO FLW-0962] Routed 1 nets of 8 violations again: 0 violations left.

``make eco`` took 41.5 minutes; the flow's final report read -1.00 ns of setup
(TNS -15.42 ns). That revision was not signed off: the base changed (t25).
