Runs e3 to e5: route guides and a repair on extracted wires for the ECO
======================================================================

All three runs apply the same patch (``eco_patch.tcl`` of ``make eco``) to run
t17's repaired database, at 8 threads (e3 at 6), with only the ECO stage and
its GDS made again. Each had a partial sign-off (``--only``
slack,electrical,clocks,frozen,routing,antenna,equiv; SIGNOFF PARTIAL).

What run e2 showed
------------------

In run e2 the patch's nets came out of routing about ten times longer than the
distance between their pins: ``eco_net_343`` has 152 um between its pins and
2,878 um of wire, ``eco_net_345`` (``margin[6]``'s data input) 336 um and
3,038 um. Their guides already went that way: the net ran north from the
register block to the top edge, west to the die's west edge, and back east
along the south side of the block. The ECO routes its nets globally in a
separate session (see ``flow/shandur_vid/eco_route.tcl``), and there the
router counted every routed wire of the other 140,000 nets as an obstruction of
whole tracks (original resources of Metal2 136,763 against 316,427 in the
flow's own global route) and then applied the flow's layer derating to what was
left. The register block had no room left in that picture. The 8 ns slews of
e2 came from these detours, not from the placement of the new registers.

Run e3: guides from a global route of every net
------------------------------------------------

The session now removes every wire in its copy of the database and routes all
nets, as the flow's global route does, and only the edited nets' guides are
copied back. The base's route repair keeps its old way (the edited nets alone),
so that a rebuild still gives run t17. The guides of the 1,169 edited nets
total 122 mm against 171 mm. That global route takes about 3 minutes::

    [INFO FLW-0978] ECO: 604 cells added, 330 swept, 1169 nets rerouted, 0 antenna nets left, 992 s.

Setup went from -8.46 to -2.11 ns at the slow corner on 39 endpoints, slew
misses from 60 to 12. The worst path then ended on an ``a22oi_1`` of the patch
that drove the readback register ``response_read_data[9]`` through 321 fF.

Run e4: stopped
---------------

Run e4 added a second repair round that reads the extracted wires of the
routed revision. Setup repair with buffering stopped it::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_cell_70/Y' and net 'eco_net_69' ...

After the antenna repair of the first round the resizer builds buffer trees
from the router's routes, and those do not have the ECO's new nets. Before it
stopped, the setup repair had taken the in-session slack from -2.115 ns (the
same as sign-off's -2.1147 ns on e3) to -1.035 ns.

Run e5: the ECO script of commit d01401b
----------------------------------------

The second round now runs ``repair_design``, puts a ``buf_8`` beside each
driver of a slew or capacitance miss that remains (``buffer_long_drivers``,
the procedure of the base's route repair), sizes cells for setup only, and
reroutes the 100 nets that it changed. Every net outside the first round's
1,169 stays dont_touch. The buffers that e5 inserted took a name that starts
with a digit, so its netlist did not parse in equiv and frozen; the script now
uses the prefix ``eco_drive``. These two checks were run again on e5's
database with the 8 names changed (``build/so_eco_e5b``), and both passed::

    [INFO FLW-0978] ECO: 608 cells added, 330 swept, 1223 nets rerouted, 0 antenna nets left, 1339 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - e2
     - e3
     - e5
   * - cells added, removed, resized, moved (frozen check)
     - 627, 330, -, 7 (flow's count)
     - 602, 330, 10, 7
     - 606, 330, 37, 24
   * - share of the base's 39,451 cells (added and moved)
     - 1.61%
     - 1.54%
     - 1.60%
   * - nets rerouted (frozen check)
     - -
     - 1,720
     - 1,776
   * - setup, slow corner, func
     - -8.46 ns on 42 endpoints
     - -2.11 ns on 39 endpoints
     - -1.137 ns on 31 endpoints
   * - setup, typical corner, func
     - -1.19 ns
     - +1.79 ns
     - +1.79 ns
   * - hold, fast corner
     - -0.014 ns
     - -0.014 ns
     - -0.014 ns (the base's SRAM data pins)
   * - slew and capacitance pins over, slow corner
     - 60 and 34
     - 12 and 19
     - 0 and 17
   * - equiv, frozen, routing, antenna
     - pass
     - pass
     - pass (equiv and frozen after the rename)

The worst path of e5 runs from ``u_datapath.margin_local[3]`` to
``u_datapath.u_direction_tracker.winner_s2[15]``: the patch adds the margin to
the current cost in a ripple of about twelve two-input gates ahead of the
base's compare, and sizing alone gives back only 0.1 to 0.2 ns of it. The
remaining capacitance misses are the base's. Typical and fast corners meet
setup. The release run of ``make signoff`` makes the ECO with this script on a
rebuilt base.
