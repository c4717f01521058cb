Run t1: first synthesis and placement
=====================================

The first full synthesis and placement ran at ``N_DIRECTIONS = 9`` on the
planned floorplan (band 285 um), through detailed placement, without timing
repair after placement.

Cell count
----------

Synthesis (flow report ``synth_stat.txt``) gave::

    44370 2.66E+06 cells
     9200 of them buffers (sg13g2_buf_1 to _16)

That is about 35,200 logic cells against the planned 31,000. The requirements
set the direction count within 7 to 11 to come nearest the plan, so it went to
7. The next synthesis at 7 (with the RTL fixes below) gave 38,408 cells with
7,785 buffers, 30,623 logic cells, and the planned size stands.

Stream request path
-------------------

The worst setup path at detailed placement, slow corner, ideal clocks::

    Startpoint: u_ingress.stream_restart$_DFF_PN0_
    Endpoint: u_ring_b2_g2.macro_address[3]$_DFFE_PP_
    ...
                                 13.27   data arrival time
                                  7.97   data required time
                                 -5.31   slack (VIOLATED)

    tns max -1801.37

The stream's request was combinational (restart, credits, history) and went
straight across up to 2 mm to the port decode and the address select of all
twelve macros. Buffering that net and the decode cannot fit in one cycle ahead of
the pin register. We added a request register in the band, so the request
leaves from a flop and the port decode has a whole cycle. The round trip grew
from 5 to 6 edges, and the 12-sample buffer still sustains one sample per edge
(bench: every run passes, ``samples_per_cycle`` 1.0). A request decided in the
edge before a restart is dropped, as the old design dropped one in the restart
edge.

Other paths in the report were clock-domain and port paths timed before the
tree, with the SDC not yet read again after it. Those are judged after the
tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - logic cells (buffers aside)
     - 35,170 at N=9
     - 30,623 at N=7
   * - read round trip
     - 5 edges
     - 6 edges
