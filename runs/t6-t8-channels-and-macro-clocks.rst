Runs t6 to t8: channels, macro clocks and repair chains
=======================================================

These runs took the trial through the clock tree and global route on this
machine, 8 threads each, with the held APB fields bounded by two core periods.
Each run changed the causes that the reports of the one before had shown.
Slack and TNS are read with the placement estimate and propagated clocks in a
session of its own, one corner loaded.

Run t6 (commit 7649746 with the two-period bound) ended the tree and repair at
-1.60 ns. The held-field misses were gone, and the worst path was the APB read
of a coefficient::

    5.422    8.259 v u_control.u_coef_store.u_coef0.u_macro/A_DOUT[61]
    1.458   11.663 ^ _66791_/Y (sg13g2_a221oi_1)
             -1.604   slack (VIOLATED)

The 12:1 select ran from three macros across the die into the response
register after a 5.4 ns clock-to-output. The read now passes the next-set load
register beside the macros and is selected one edge later (commit ba90163).
In the same commit each macro's ``A_CLK`` was taken off before the tree and
hung on the net of its port's output gate, in place of a tree of delay buffers
that clocked the macros 0.4 ns after their ports.

Run t7 ended at -1.09 ns, all on the view macros' read path. The lane select of
an S2 macro stood at y = 1,307 um, in the north channel, 900 um from its pins
at y = 253 um. It was placed at the pins before the IOs were fixed and moved
there by the second global placement, since the 40 um south channel had to hold
the ports of six macros. Their wires then crossed the north stack, which only
Metal5 may cross, west to east::

    region            gcells  overflow
    macros              5834      5890
    north channel        122       236
    total               6065      6262

The clock report also showed that the tree builder gives the output gates an
early branch, so ``A_CLK`` on a gate's net came up to 1.08 ns ahead of the port
registers (R10 allows 0.3 ns).

Two trials from t7 (4 threads each) tested the cause:

- ``VID_CHANNEL = 70``: no overflow at global route, -1.05 ns after the tree,
  now on ``det_view_start`` into the ingress.
- Routability-driven placement off at 40 um: -0.22 ns after the tree, but global
  route still overflowed after 20 extra passes, so it was stopped.

The ``det_view_start`` path held a string of 27 ``sg13g2_buf_1`` rebuffer cells
that setup repair had inserted (2.9 ns). Removing that string alone on the
database took the endpoint from -1.21 ns to +2.06 ns with hold still met. Repair
also could not size up the weak ``sg13g2_nand4_1`` of the lane select, since the
platform limits sizing to cells of one outline.

Run t8 (commit 004ce47) has channels of 70 um, sizing to any outline, every
view port's read register moved beside its lane select before the tree,
``A_CLK`` on the leaf of its port's launch registers, and the rebuffer strings
of three or more removed after repair, which then runs again (98 and 49 cells
in two rounds)::

    [INFO FLW-0930] Removing 98 chained rebuffer cells.
    final | 3 | 4 | 54 | 0 | 9 | +0.0% | -0.015 | -104.7 | -0.0 | 1 |
    worst slack max -0.10
    worst slack min 0.03

Global route converged with no overflow, and its repair ended at +0.006 ns with
126 more hold buffers. Antenna repair cleared 135 violations in four rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - t6
     - t7
     - t8
   * - setup after the tree, slow (ns)
     - -1.60
     - -1.09
     - -0.10
   * - setup TNS after the tree (ns)
     - -27.4
     - -23.3
     - -0.6
   * - hold after the tree, fast (ns)
     - +0.02
     - +0.03
     - +0.03
   * - global route overflow
     - not run
     - 6,262 (stopped)
     - 0
   * - worst ``A_CLK`` against its port (ns)
     - 0.43
     - 1.08
     - 0.283
   * - outline (um)
     - 2,570.88 x 1,338.12
     - 2,570.88 x 1,338.12
     - 2,570.88 x 1,398.60
   * - band density at placement
     - 59.0%
     - 59.0%
     - 56.9%

Not checked here: the flow's report after global route reads -2.49 ns on
``test_mode`` into reset recovery pins. The flow leaves ``test_mode`` free, and
both sign-off modes hold it constant, so that path exists in neither; its
functional part (the core reset synchronizer into the same pins) has about
2.4 ns to spare.
