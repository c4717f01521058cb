Run t2: clock tree and global route on the planned band
=======================================================

The second run (``N_DIRECTIONS = 9``, request register in place, band 285 um)
went through the clock tree, timing repair and into global routing.

Coefficient set select
----------------------

Before repair after the tree, the worst setup path was::

    Startpoint: u_datapath.u_decompose.set_s7$_DFF_PN0_
    Endpoint: u_datapath.u_decompose.total_sum_s8[28]$_DFF_PN0_
                                 -5.01   slack (VIOLATED)

The set number of each sample selected one of two 168-bit coefficient sets in
front of the Booth rows of the S8 trees, so one flop fanned out to 168 selects
and then into the deepest tree of the design. Repair brought the worst slack to
-1.94 ns (``worst slack max -1.94``, hold ``-0.01``). We removed the select: a
load fills a next set, and the first sample of its parity to enter S7 moves it
into the current set, so S8 starts from registers. The bench passes unchanged.

Congestion
----------

Global routing did not converge. After 30 extra passes the report read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          114458         66422           58.03%             0 /  2 / 3980
    Metal4          276363         85746           31.03%             1 /  3 / 14816
    Total           926477        433368           46.78%             5 /  6 / 18857

and a second round was stopped after 31 minutes. The flow reported 82% of the
core as cell and macro area. The band held most of the logic at a density far
above the plan's 65%, and Metal4, the vertical layer below the macro grid, ran
out where the ring ports' buses leave the band for the column gaps. A band of
350 um in place of 285 (die height from the macro rows up) dropped the overflow
to 1,662 in the same router settings (run t3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup after the tree
     - -5.01 ns before repair, -1.94 after
     - set select removed (next run)
   * - global route overflow
     - 18,857 (band 285)
     - 1,662 (band 350)
