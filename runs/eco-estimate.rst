ECO size estimate
=================

The ECO revision's RTL change is eco/margin_tie_rule.patch. We applied it to a
copy of the RTL at ``N_DIRECTIONS = 7`` and synthesized the two modules it
changes, alone and flat, with Yosys and ABC on the slow-corner library. The
datapath's change is wiring and eight flops of the margin's local copy.

.. list-table::
   :header-rows: 1

   * - Module
     - Base cells
     - ECO cells
   * - vid_direction_tracker
     - 1,624
     - 1,615
   * - vid_regs
     - 260
     - 286

A fresh synthesis reshapes the tracker's logic, so the net count says little
about an ECO on the routed database. The logic that the ECO must add there is
the margin register and its local copy (16 flops), the ``max(penalty, margin)``
offset and the ``margin < penalty`` compare (about 40 gates), one AND on each of
the 12 equal outputs against the kept direction, and the changed tie constants,
which turn 12 constant inputs into others. We estimate 70 to 120 cells added or
moved, against 2% of 38,408 cells, which is 768. This is an estimate from
synthesis of the changed modules, not a count on the routed database, which
does not exist yet.
