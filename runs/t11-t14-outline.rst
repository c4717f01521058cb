Runs f1 to f3 and t11 to t13: the 3.34 mm2 outline
==================================================

Run t10's die was 3,601,348 um2 at 40.2% starting utilization, against a goal of
at most 3,340,000 um2 (52% planned). Its 80 um column gaps existed because nets
from the channels detoured around the stacks. Counting the nets of t10's
placement that join the band to a channel (``build`` scripts read from the
placed database) showed about 230 of them to be scan links: the chains were cut
into stripes by height and ordered by x, so a stripe that spanned a stack zigzagged
across it. With the chains ordered zone by zone (``scan.tcl``) the same count gave
3 links across a stack. The functional traffic is the ports' read, write and
request buses, about 160 to 220 nets a stack.

We then took the outline down and judged three candidates at placement and at a
global route of the placed database (4 threads each, no tree):

.. list-table::
   :header-rows: 1

   * - Run
     - Strip, gaps, east strip (um)
     - Band, south, north (um)
     - Die (um2)
     - Start util.
     - Band
     - Overflow
   * - f1
     - 30, 35, 30
     - 312, 40, 30
     - 3,306,642
     - 51.1%
     - 63.8%
     - 83 (62 at the macro edges)
   * - f2
     - 40, 45, 0
     - 312, 40, 30
     - 3,307,272
     - 51.0%
     - 63.7%
     - 3
   * - f3
     - 25, 30, 25
     - 318, 38, 28
     - 3,280,199
     - 51.6%
     - ~62%
     - 288, and -5.5 ns at global route

Timing-driven global placement on f2 (f2t) read -1.84 ns at placement and
-1.56 ns at global route against -2.75 and -2.58 ns, but overflowed 100 times
against 3, so we keep ``GPL_TIMING_DRIVEN = 0``. Repair at the tree closes the
placement misses in either case.

Run t11 took f2 through the tree and global route: the tree added 1,443 hold
buffers (t10: 791) and global route ended with 67 overflows. The incremental route
after repair at global route then ran for 30 minutes without output and was
stopped. The floorplan review found the channels short of whole rows, so run t12
grew the south channel to 44 um and the north channel to 34 um (die 3,326,334
um2, 50.1% at the start, band 63.2%) and moved the pclk chain's scan ports to the
north edge. Its global route overflowed 2,601 times, almost all vertically over
the north stack::

    Metal2  110053  61521  55.90%  1 / 2 / 616
    Metal3  189413 131026  69.17%  2 / 1 / 412
    Metal4  266543  72004  27.01%  1 / 2 / 1554

The placed database showed why: about 40 cells of each N2 port (its
``macro_data`` and lane mask registers) sat in the north channel, beyond the
stack from their macro's pins, because the global placer measures a net straight
across a stack. A routing-region adjustment on Metal2 in the gaps made it worse
(3,696). Run t13 moves every ring port cell that lands outside its macro's pin
side back to that side after global placement (``ports.tcl``).

Run t13 moved 120 registers, but the gates in front of them, which carry synthesis
names, stayed in the north channel, and the overflow rose to 4,393. The move now
takes every gate that drives one port alone, two levels deep. The heights of t12
were also the cause of its overflow: the channels of 44 and 34 um moved every
stack above S1 up one row, and the N2 pin edge fell 2.34 um into its 7.2 um
routing cell instead of 5.76 um. Run t14 returned to the 40 and 30 um channels of
t11 (seven whole rows each) with the port move:

.. list-table::
   :header-rows: 1

   * - Run
     - Channels (um)
     - Port cells moved
     - Hold buffers at the tree
     - Overflow
   * - t11
     - 40, 30
     - none
     - 1,443
     - 67
   * - t12
     - 44, 34
     - none
     - 994
     - 2,601
   * - t13
     - 44, 34
     - 120 registers
     - 986
     - 4,393
   * - t14
     - 40, 30
     - 104 registers and gates
     - 1,425
     - 26
   * - t14 without the move (4 threads)
     - 40, 30
     - none
     - 1,469
     - 104

The incremental route after repair at global route again ran without end on t14
(stopped after six minutes with no output), as on t11, so repair at global route
is off (``SKIP_INCREMENTAL_REPAIR``) and repair runs on the routed database
(``route_repair.tcl``) instead.
