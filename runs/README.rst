Shandur-VID runs
================

One row per run that decided something. Slack is at the slow corner in ``func``
(worst setup, with TNS), hold at the fast corner. Overflow is the global
router's total. Area is the cell area from the flow's report, macros included,
with the utilization it gives. A dash means the stage was not reached or the
figure not read.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - t1 (N=9, band 285)
     - c467cc5
     - detailed placement
     - -5.31
     - -1,801
     - -
     - -
     - -
     - 2,659,098 (82%)
   * - t2 (N=9, band 285)
     - 398c68d
     - global route, stopped
     - -1.94 after the tree
     - -
     - -0.01
     - 18,857 after 30 extra passes
     - -
     - 2,669,942
   * - t3 (N=9, band 350)
     - 398c68d
     - global route
     - -
     - -
     - -
     - 1,662
     - -
     - -
   * - t4 (N=7, band 330, CI)
     - 9e2b97e
     - detailed placement
     - -3.64 before repair
     - -1,232
     - -
     - -
     - -
     - 2,619,513 (79%)
   * - t5 (t4 and the tree)
     - 9e2b97e
     - clock tree, repair
     - -1.60
     - -109.8
     - +0.02
     - -
     - -
     - +0.6% hold buffers

Records:

- ``t1-first-placement.rst``: the stream request path and the cell count
- ``t2-tree-and-global-route.rst``: the coefficient set select and the band's
  congestion
- ``t4-placement-at-seven.rst``: the placement that CI makes, at seven
  directions on the 330 um band
- ``t5-tree-and-repair.rst``: the tree and repair on t4, and the bound of the
  held APB fields
- ``eco-estimate.rst``: cells that the ECO revision adds
