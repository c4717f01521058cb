Runs t19 to t21: the clock tree, placement and mapping trials, repair on global routes
=====================================================================================

These runs were made on the RTL of commit 04446c5 (APB request start
registered), one placement for the tree trials, at 2 to 8 threads. The tree
figures are from ``scripts/clock_report.py`` on the database after the tree
and its repair, with placement parasitics. None of these runs went through
sign-off.

Two builds of one commit
------------------------

The clean rebuild of release 1.0 clocked ``u_coef1`` from ``clknet_leaf_201``
where release 1.0 had ``clknet_leaf_152``, with identical synthesis and
placement. The tree script chose each macro's leaf by counting port registers
in a Tcl array keyed by net handles. A handle's string is an address, so the
order in which ``array names`` walked them changed from build to build, and a
tie went to whichever came first. The array is gone (the macro rule below
sorts leaves by distance and then by name), and ``PYTHONHASHSEED`` is fixed in
the Makefile, since the ECO's patch script walks sets of names. No other walk
over handles, time or unpinned threads was found in the flow's scripts. The
flow is pinned at 7 threads. Two clean builds of the release commit are
compared in the release record.

Clock tree (t19)
----------------

Run c0 is the tree of commit 04446c5 as it stood. Runs c1 to c3 and c6 changed
one setting of the tree builder each, and runs c4, c5 and c7 changed what the
flow does before and after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` skew slow / fast (ns)
     - R10 worst slow / fast (ns)
     - Nets across a stack
     - Hold buffers
     - Setup after repair (ns)
   * - c0
     - as in release 1.0, ``A_CLK`` on its port's majority leaf
     - 0.480 / 0.274
     - 0.362 / 0.258 (u_coef0)
     - 35
     - 1,128
     - -0.33
   * - c1
     - ``-balance_levels``
     - the same tree as c0
     -
     -
     -
     -
   * - c2
     - ``-no_obstruction_aware``
     - 0.452 / 0.321
     - 0.367 / 0.261
     - 37
     - 1,139
     - -0.36
   * - c3
     - ``-balance_levels -sink_clustering_max_diameter 50``
     - the same tree as c0
     -
     -
     -
     -
   * - c4
     - coefficient outputs buffered at the pins, each ``A_CLK`` on its own
       buffer beside its port's majority leaf
     - 0.480 / 0.302
     - 0.371 / 0.270 (u_coef0, leaf 1,001 um from the pin)
     - 35
     - 454
     - -0.31
   * - c5
     - as c4, the buffer beside the ungated leaf nearest the pin
     - 0.480 / 0.320
     - 0.251 / 0.181
     - 35
     - 421
     - -0.36
   * - c6
     - c5 with ``-macro_clustering_size 2 -macro_clustering_max_diameter 100``
     - 0.475 / 0.322
     - 0.358 / 0.186 (two macros fail)
     - 37
     - 504
     - -0.36
   * - c7
     - c5, and clock buffers over 8 loads split
     - 0.480 / 0.320
     - 0.251 / 0.181
     - 35
     - 422
     - -0.36

Run c8 tried roots for the channels, on c7's scripts. Before the tree, a
``buf_16`` at the channel's mouth of column gap 0 took every ``clk`` sink of the
north channel (150) and of the south channel (228), so that the builder grew
each channel's tree under its root and balanced it like a gated branch. The
macro leaf rule then had to find leaves by structure (a net of registers only,
reached from the ``clk`` port through buffers), since the channel leaves have
other names. Nets across a stack fell from 35 to 14, most of them ``pclk``
nets, but the builder balanced the channel subtrees with 96 delay buffers
(39 before): insertion rose from 2.27 to 2.84 ns at the earliest pin, skew rose
to 0.585 ns slow and 0.393 ns fast, and the repair inserted 1,229 hold buffers.
The structural leaf rule also took a ``pclk`` leaf for ``u_ring_b1_g0``, which
failed R10, a fault of the trial's script. The channel roots were not kept.

The builder's own settings changed little: level balancing and a leaf diameter
gave exactly the same tree, and without obstruction awareness or with small
gate clusters the tree was no better. What changed the figures was the macro
clock pins. Hung on a leaf, a macro's wire slowed every register on that leaf
and made the hold repair at the macro inputs insert most of the 1,128 buffers.
On a buffer of its own beside the nearest leaf, R10 passes at both corners and
the repair inserts 421.

Skew stays at 0.48 ns on the estimate. The band's ungated registers span
0.27 ns. The rest comes from the trunks to the channels, which the builder
places where its split of the core falls (inside the coefficient row and N2),
and from the gate branches, whose groups spread from 2.36 to 2.74 ns. The same
gives the 35 nets across a stack. Rows C1 to C8 of the design review hold the
findings of a reading of the tree of c5 and their status. C3 (a gated root
with 16 loads) was fixed in c7.

Placement and mapping (t20)
---------------------------

Both trials ran from synthesis to global route with the tree of c4.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (ns)
     - Setup at global route (ns), TNS
     - Overflow
     - Hold buffers
   * - t20a
     - ``GPL_TIMING_DRIVEN = 1``
     - -0.00
     - -5.79, -114.3
     - 1,857
     - 870
   * - t20b
     - ``ABC_AREA = 0`` (the other ABC script)
     - -1.74
     - -5.43, -756.0
     - 449
     - 1,205
   * - base (c0 tree)
     - none
     - -0.33
     - -1.86, -14.9
     - 20
     - 1,128

Timing-driven placement met setup on the estimate, but it packed the critical
cells so that global route overflowed 1,857 times and setup fell to -5.79 ns.
The other ABC script added 2.7% of cell area and was worse at every stage.
Neither is kept.

Repair on global routes (t21)
-----------------------------

The estimate, global route and routed timing of the base differ by several
nanoseconds on the same paths. In the base run of commit 04446c5 the setup
was -0.33 ns after the tree, -1.86 ns at global route and -3.95 ns (TNS -245,
1,171 slew and 186 capacitance pins over) on the extracted wires after
detailed routing. The worst path at global route shows the cause::

    fanout5962/X (sg13g2_buf_1)   4 loads  0.39 pF  slew 2.46 ns  delay 1.52 ns

The buffer was placed by repair at placement, on an estimated wire. The
routed wire detours through a column gap and is several times longer, and
nothing repaired it before the detailed route, because the flow's repair at
global route was off. It was off because the incremental global route that
follows it (``global_route -end_incremental``) takes no
``-allow_congestion`` and stopped on the few overflows that the first route
leaves to detailed routing (GRT-0116).

``global_repair.tcl`` now repairs in two rounds on the global routes, and
after each round routes every net again from scratch with the flow's route
arguments, which allow those overflows. On the tree of c5 (run r1, 4
threads)::

    routed0   setup -1.784   -61.85 | hold -0.852   -51.98 | slew 782 | cap 67
    estimate1 setup  0.001     0.00 | hold -0.080    -0.09 | slew 1 | cap 0
    routed1   setup -7.163  -175.08 | hold -0.646   -45.71 | slew 48 | cap 15
    estimate2 setup  0.012     0.00 | hold  0.031     0.00 | slew 0 | cap 0
    routed2   setup -1.607   -10.49 | hold -0.548   -32.60 | slew 35 | cap 11

Each fresh route moves nets, the clock nets among them, so the routes do not
converge to the estimate. The first round's new buffers got routes several
times their estimate (routed1), and the second round repaired those. What is
left goes to the repair on the routed database. The hold misses at global
route are on scan links (``SCD`` pins) and macro inputs, where a fresh route of
the clock nets shifts the arrivals. The base run's route repair was stopped in
its first reroute, after 24 minutes of detailed routing, when the release
builds started. Its first figures are above.

Layer capacitance of the estimate (t22)
---------------------------------------

The repair at global route and on the routed database reads estimated wires,
and routed nets kept losing what it gained. The routed database of release
1.1 (build B, before its route repair) was read net by net: the routed length
on each layer times the platform's capacitance per um, against the extracted
total of the slow SPEF, for the 12,759 nets with over 5 fF of wire::

    estimated wire cap 340.5 pF, extracted 504.2 pF, ratio 1.48
    nets with over 80% on Metal2: ratio 0.93
    nets with over 80% on Metal3: ratio 1.08
    nets with over 80% on Metal4: ratio 1.08
    nets with over 80% on Metal5: ratio 2.33

Metal5 carries the long west-east nets over the macros (1.05 m of the 2.48 m
read), and the platform gives it half of Metal4's capacitance. Run m5b repeated
release 1.1's global route and its repair from the same tree, with the
capacitance per um set to 2.0e-4 pF on Metal5, 1.97e-4 on Metal3 and 1.80e-4
on Metal4 (the ratios above), and routed it in detail at 4 threads. Its first
try (m5) crashed in ``remove_buffers`` under global-route parasitics (signal
11 in ``rsz::UnbufferMove::removeBuffer``), so m5b repairs without removing
rebuffer chains.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, after two rounds
     - Extracted after detailed routing
   * - release 1.1, platform values
     - -0.434 ns, TNS -7.1, slew 38, cap 10
     - -2.742 ns, TNS -646.7 on 1,072 endpoints, slew 188, cap 58
   * - m5b, corrected values
     - -4.759 ns, TNS -296.5, slew 26, cap 6
     - -4.169 ns, TNS -228.7 on 198 endpoints, slew 31, cap 8

With the corrected values the global route reads what extraction later
finds, where the platform's values hid over 600 ns of TNS. The repair did not
converge in two rounds on them (-4.76 ns after the second fresh route), and the
run went no further than the extraction, so it is not in the flow. It is the
next change to the estimate.
