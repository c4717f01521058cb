Run t18: the base's route repair with guides from a global route of every net
=============================================================================

A trial, not part of any release. Run t17's routed database
(``base/5_2_route.odb``) went through ``flow/shandur_vid/route_repair.tcl`` of
commit d01401b with ``::eco_route_among_all`` set to 1, so that each round's
rerouted nets took their guides from a global route of every net (see
``runs/e3-e5-eco-guides.rst``) instead of a route of those nets alone among the
routed wires. It ran at 6 threads in a variant folder of its own
(``repaired_all``). Only the route repair ran: no fill, GDS or sign-off. The
figures are the script's own report (``5_2_route_repair.rpt``), on the
extraction of each round at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Step
     - t17 (nets alone), slow setup
     - t18 (every net), slow setup
   * - before repair
     - -6.247 ns, TNS -627.7
     - -6.247 ns, TNS -627.7
   * - round 1, routed
     - -2.514 ns on 219 endpoints, 55 slew
     - -3.464 ns on 392 endpoints, 116 slew
   * - round 2, routed
     - -1.053 ns on 79 endpoints, 22 slew
     - -0.650 ns on 49 endpoints, 37 slew
   * - round 3, routed
     - -1.024 ns on 430 endpoints (TNS -142.85), 3 slew, 15 cap
     - -0.227 ns on 13 endpoints (TNS -1.07), 13 slew, 15 cap
   * - nets rerouted, time
     - 1,948, 1,888 s (8 threads)
     - 2,010, 3,489 s (6 threads)

The sign-off of t17 read -0.599 ns where its script read -1.024 ns, so the
script's figures are not sign-off's. t18 ends with fewer misses but more slew
misses than t17, and its first round is worse. It is the next candidate for
the base, and needs the whole flow after it and a sign-off.
