Run t5: clock tree and repair on the CI placement
=================================================

Run t5 took the placed database of run t4 (commit 9e2b97e) through the clock
tree, a second reading of the constraints against the built tree, and timing
repair at both corners (``make cts``, 8 threads, 5.5 minutes).

The setup repair ended with::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |  82 | 262 | 135 | 0 | 130 | +0.1% | -1.600 | -109.8 | -23.7 | 62 |
          u_control.u_regs.response_read_data\[13\]$_DFFE_PP_/D

and hold repair inserted 339 buffers and ended at +0.030 ns::

    worst slack max -1.60
    worst slack min 0.02

The macro pin paths that led the hold table (``A_ADDR``, ``A_DIN`` of the ring
ports, -0.97 ns at the start) were all repaired. The 62 setup misses left are
the held APB address, direction and write data into the core's read mux,
configuration and coefficient registers. They were timed against the one core
period that bounds every path between ``pclk`` and ``clk``. The core takes those
fields only at the edge after the request has passed both synchronizer stages,
which is two core periods after the request can first be captured, and they
hold while the request is high, so their bound can be two core periods
(17.24 ns) while the request, acknowledge and reset synchronizer inputs keep one.
We wrote that bound on the clock pins of the bridge's held registers, but the
flow writes its constraints after scan replacement, which removes those flops,
and the written file then had an empty ``-from``::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 397 STA-0562

The bound was taken back, so these 62 misses stand. It needs a form that
survives scan replacement (the held nets, or a bound read again after the
replacement), and the misses are listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - t4 (placement, no repair)
     - t5 (after the tree and repair)
   * - worst setup, slow corner
     - -3.64 ns
     - -1.60 ns, all on the held APB fields (open)
   * - setup TNS
     - -1,232 ns
     - -109.8 ns
   * - worst hold
     - not timed
     - +0.02 ns
