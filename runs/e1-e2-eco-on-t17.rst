Runs e1 and e2: the ECO revision on run t17's database
======================================================

``make eco`` on run t17's repaired database stopped with a segmentation fault
in its first antenna repair round (``dbInst::getBBox`` inside
``RepairAntennas::setDiodeLoc``). The sweep had removed 4 antenna diodes along
with the gates that lost their loads. The repair names each new diode
``ANTENNA_<count + 1>``, and the 502 diodes of t17 are numbered 1 to 502 without
a gap, so after the sweep that name was still taken, the new instance was never
made and the repair read a null cell. The ECO now keeps such a diode and joins
it to the rewired gate input nearest to it. The same run also hung one new
register on a net that drives clock buffers as well as sinks; leaves that drive
registers only are now taken first.

Run e1 (commit 754090c) is the ECO with those two fixes::

    [INFO FLW-0976] Swept 330 cells that lost their loads; 4 diodes of their nets moved to rewired inputs.
    [INFO FLW-0950] Rerouting 1100 nets whose pins changed.
    [INFO FLW-0978] ECO: 567 cells added, 330 swept, 1100 nets rerouted, 0 antenna nets left, 902 s.

Its whole sign-off (``signoff run signoff/shandur_vid-eco.toml --record``, row
in ``signoff.csv``) passes equiv, rtl, frozen, bench (latency 12, throughput
1.0), gatesim, mutants, routing, antenna, DRC, LVS, IR and the size goal, and
misses slack, electrical and clocks. ``scripts/eco_freeze.py`` finds the 16
new registers on clock nets of the base with the base's drivers and no clock
cell changed.

The new cells went in without buffers. The new ``margin`` registers of the
register block sit beside the tracker, as the patch places every new cell, so
their write path crosses the die from the request synchronizer, and one patch
gate (``eco_cell_346``) drives 630 fF at 9.3 ns of slew. That gives setup
-9.51 ns at the slow corner. The register that the ECO put ahead of
``threshold[12]`` in its chain also missed hold by 0.26 ns at the fast corner.

Run e2 (the next commit) adds a repair step to the ECO. Every net that the
patch does not touch is set dont_touch, and the touched ones get
``repair_design``, setup repair limited to sizing and buffering (pin swaps,
clones and buffer removal reconnect pins of held nets, ODB-0372), and hold
repair. Resized base cells may move in legalization, and they are listed in the
frozen exceptions. The repair added 56 buffers and one hold buffer and resized
31 cells::

    [INFO FLW-0978] ECO: 627 cells added, 330 swept, 1169 nets rerouted, 0 antenna nets left, 1147 s.

Only part of the sign-off was run on e2 (``--only``
slack,electrical,clocks,frozen,routing,antenna,equiv, SIGNOFF PARTIAL). The
hold miss on the chain is gone. The write path to ``margin`` still misses,
because on placement estimates the repair saw only the fanout of that net and
not its length.

.. list-table::
   :header-rows: 1

   * - Figure
     - e1 (full sign-off)
     - e2 (partial sign-off)
   * - cells added, swept, moved
     - 567, 330, 0 (1.38% of 39,451)
     - 627, 330, 7
   * - nets rerouted
     - 1,100
     - 1,169
   * - setup, slow corner, func
     - -9.51 ns on 44 endpoints
     - -8.46 ns on 42 endpoints
   * - setup, typical corner, func
     - -1.79 ns
     - -1.19 ns
   * - hold, fast corner
     - -0.263 ns (chain input of ``margin[4]``)
     - -0.014 ns (the base's SRAM data pins)
   * - slew and capacitance pins over, slow corner
     - 76 and 35
     - 60 and 34
   * - equiv, frozen, routing, antenna
     - pass
     - pass
   * - bench, DRC, LVS, size goal
     - pass
     - not run

Not done: the ``margin`` registers of the register block should be placed next
to the register block, not beside the tracker, and the long write net should be
buffered along its route. Neither revision has been through ``make signoff``
from a clean checkout, so release 1.0 is not declared.
