Run t4: placement at seven directions on the 330 um band
========================================================

This is the placement that ``.ci/run`` makes (``make ci-flow``, 8 threads) from
commit 9e2b97e: ``N_DIRECTIONS = 7``, request register, next and current
coefficient sets, local configuration copy, band 330 um. CI passed in 761 s.

Synthesis gave 38,397 cells, 7,758 of them buffers, and 3,511 flops, all of them
scan flops after the flow's replacement. The floorplan check read::

    PASS macro rows: outline 2570.88 x 1338.12 um, 1.92:1
    utilization 46.0% at the start, 49.5% placed (0.5005 and 0.5387 mm2 of cells
      in 1.0874 mm2 of core less macros and keep-outs)
    band density 58.4% (0.4648 mm2 of cells in 0.7954 mm2 of band, limit 65%)
    PASS scan chains: 9 chains hold all 3511 registers, one clock each

The starting utilization is 6 points under the planned 52%, because the band
grew from 285 to 330 um to bring the global route's overflow down (runs t2 and
t3). The channels may now shrink while their global route stays clean, which
would bring the figure back toward 52%.

Timing at detailed placement, slow corner, ideal clocks, before any timing
repair (the flow repairs timing only after the tree)::

    tns max -1231.56
    wns max -3.64

    Startpoint: u_stream_prev.request_bank[0]$_DFFE_PN0P_
    Endpoint: u_ring_b1_g2.macro_address[2]$_DFFE_PP_
     0.39 ... request_bank[0]/Q (sg13g2_sdfrbpq_1)
     1.88 ... _63557_/Y (sg13g2_nor3_1)
     1.59 ... _64459_/Y (sg13g2_nor2_2)
     1.64 ... fanout2972/X (sg13g2_buf_1)

The path now starts at the request register, as intended, but the port decode is
shared by synthesis across the twelve ports and driven by minimum-size gates
over 2 mm before repair. The slope path of run t1 (-2.62 ns) is gone. The other
misses are the held APB fields into the core's registers (-1.02 ns against the
crossing's bound), ``test_mode`` into asynchronous resets (-1.79 ns, a path that
the ``func`` mode holds constant but the flow's own constraints leave free) and
the macro data pins (-0.47 ns). Whether timing repair after the tree closes them
is the next run; the trial bar of -0.43 ns is not shown met yet.
