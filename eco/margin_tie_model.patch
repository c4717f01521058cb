--- a/model/shandur_vid_model.py
+++ b/model/shandur_vid_model.py
@@ -52,10 +52,10 @@
     penalty: int = 0x10
     threshold: int = 0x0100
     slope: int = 0x40
-    margin: Optional[int] = None  # set only for the ECO revision
+    margin: Optional[int] = 0x00  # None gives the base revision's rule
 
     @classmethod
-    def from_registers(cls, track, motion, eco=False):
+    def from_registers(cls, track, motion, eco=True):
         return cls(penalty=track & 0xFF,
                    threshold=motion & 0xFFFF,
                    slope=(motion >> 16) & 0xFF,
@@ -118,7 +118,7 @@
     return costs, candidates
 
 
-def decide(costs, previous, penalty, half, margin=None):
+def decide(costs, previous, penalty, half, margin=0):
     options = [q for q in (previous - 1, previous, previous + 1) if 0 <= q < len(costs)]
 
     def score(q):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,6 @@
+import itertools
 import os
+import random
 import sys
 import unittest
 
@@ -27,17 +29,18 @@
 
 class TrackerTest(unittest.TestCase):
 
-    def test_tie_at_penalty_zero_goes_to_lower_index(self):
-        self.assertEqual(decide([7] * 9, 4, 0, HALF), 3)
-        self.assertEqual(decide([7] * 9, 0, 0, HALF), 0)
-        self.assertEqual(decide([9, 9, 9, 7, 5, 5, 9, 9, 9], 4, 0, HALF), 4)
-        self.assertEqual(decide([9, 9, 9, 5, 6, 5, 9, 9, 9], 4, 0, HALF), 3)
+    def test_base_tie_at_penalty_zero_goes_to_lower_index(self):
+        self.assertEqual(decide([7] * 9, 4, 0, HALF, margin=None), 3)
+        self.assertEqual(decide([7] * 9, 0, 0, HALF, margin=None), 0)
+        self.assertEqual(decide([9, 9, 9, 7, 5, 5, 9, 9, 9], 4, 0, HALF, margin=None), 4)
+        self.assertEqual(decide([9, 9, 9, 5, 6, 5, 9, 9, 9], 4, 0, HALF, margin=None), 3)
 
     def test_penalty_is_added_to_neighbours_only(self):
         costs = [50, 50, 50, 20, 36, 50, 50, 50, 50]
-        self.assertEqual(decide(costs, 4, 16, HALF), 3)
+        self.assertEqual(decide(costs, 4, 15, HALF), 3)
+        self.assertEqual(decide(costs, 4, 16, HALF, margin=None), 3)
         self.assertEqual(decide(costs, 4, 17, HALF), 4)
-        self.assertEqual(decide([0, 0, 0, 0, 255, 0, 0, 0, 0], 4, 255, HALF), 3)
+        self.assertEqual(decide([0, 0, 0, 0, 255, 0, 0, 0, 0], 4, 255, HALF, margin=None), 3)
 
     def test_range_ends_drop_the_outside_neighbour(self):
         self.assertEqual(decide([5, 0, 9, 9, 9, 9, 9, 9, 9], 0, 0, HALF), 1)
@@ -48,17 +51,157 @@
         self.assertEqual(decide(costs, 4, 0, HALF, margin=5), 4)
         self.assertEqual(decide(costs, 4, 0, HALF, margin=4), 3)
         tie = [50, 5, 9, 5, 50, 50, 50, 50, 50]
-        self.assertEqual(decide(tie, 2, 0, HALF), 1)
+        self.assertEqual(decide(tie, 2, 0, HALF, margin=None), 1)
         self.assertEqual(decide(tie, 2, 0, HALF, margin=0), 3)
         self.assertEqual(decide([7] * 9, 4, 0, HALF, margin=0), 4)
 
-    def test_flat_views_drift_to_direction_zero(self):
+    def test_flat_views_stay_straight_across(self):
         lines = view(constant(0x2000), 0) + view(constant(0x3000), 1) + view(constant(0x2000), 0)
         outcome = simulate(lines, Config(penalty=0))
-        first = [result.direction for result in outcome.results[:ROWS]]
-        self.assertEqual(first[:5], [3, 2, 1, 0, 0])
+        self.assertEqual({result.direction for result in outcome.results}, {HALF})
         self.assertEqual(outcome.results[0].fields["low"], 0x2000)
         self.assertEqual(outcome.results[0].fields["high"], 0x3000)
+        outcome = simulate(lines, Config(penalty=0, margin=None))
+        first = [result.direction for result in outcome.results[:ROWS]]
+        self.assertEqual(first[:6], [3, 2, 1, 0, 0, 0])
+
+
+def pairwise_winner(costs, previous, penalty, margin, half):
+    # Three comparisons per decision as the tracker builds them, with the tie constants of the ECO revision.
+    offset = max(penalty, margin)
+    tie_allowed = margin < penalty
+    last = len(costs) - 1
+    keep = costs[previous]
+    lower = costs[previous - 1] + offset if previous > 0 else None
+    upper = costs[previous + 1] + offset if previous < last else None
+    lower_beats_keep = lower is not None and (lower < keep or (lower == keep and tie_allowed and previous > half))
+    upper_beats_keep = upper is not None and (upper < keep or (upper == keep and tie_allowed and previous < half))
+    if lower is None:
+        lower_beats_upper = False
+    elif upper is None:
+        lower_beats_upper = True
+    else:
+        lower_beats_upper = lower < upper or (lower == upper and previous >= half)
+    if lower_beats_keep and lower_beats_upper:
+        return previous - 1
+    if upper_beats_keep and not lower_beats_upper:
+        return previous + 1
+    return previous
+
+
+class EcoTrackerTest(unittest.TestCase):
+
+    def test_registers(self):
+        config = Config.from_registers(0x0000_3010, 0x0040_0100)
+        self.assertEqual((config.penalty, config.margin), (0x10, 0x30))
+        self.assertEqual(Config.from_registers(0x10, 0x0040_0100).margin, 0)
+        self.assertEqual(Config().margin, 0)
+
+    def test_exact_margin_is_rejected_and_one_more_wins(self):
+        for previous in range(1, 2 * HALF):
+            costs = [500] * 9
+            costs[previous] = 100
+            costs[previous - 1] = 100 - 0x30
+            self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0x30), previous)
+            costs[previous - 1] -= 1
+            self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0x30), previous - 1)
+            costs = [500] * 9
+            costs[previous] = 100
+            costs[previous + 1] = 100 - 0x30
+            self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0x30), previous)
+            costs[previous + 1] -= 1
+            self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0x30), previous + 1)
+
+    def test_penalty_decides_above_the_margin(self):
+        costs = [50, 50, 50, 40, 50, 50, 50, 50, 50]
+        self.assertEqual(decide(costs, 4, 0x10, HALF, margin=4), 4)
+        self.assertEqual(decide(costs, 4, 0x09, HALF, margin=4), 3)
+        self.assertEqual(decide(costs, 4, 0x0A, HALF, margin=4), 4)
+
+    def test_margin_zero_is_the_base_rule_without_ties(self):
+        rng = random.Random(77)
+        differ = 0
+        for _ in range(20000):
+            costs = [rng.randrange(64) for _ in range(9)]
+            previous = rng.randrange(9)
+            penalty = rng.randrange(1, 16)
+            options = [q for q in (previous - 1, previous, previous + 1) if 0 <= q < 9]
+            scores = [costs[q] + (0 if q == previous else penalty) for q in options]
+            eco = decide(costs, previous, penalty, HALF, margin=0)
+            base = decide(costs, previous, penalty, HALF, margin=None)
+            if scores.count(min(scores)) == 1:
+                self.assertEqual(eco, base)
+            else:
+                differ += eco != base
+        self.assertGreater(differ, 0)
+
+    def test_ties_go_nearer_straight_across(self):
+        for previous in range(9):
+            for side in (-1, 1):
+                neighbour = previous + side
+                if not 0 <= neighbour < 9:
+                    continue
+                costs = [500] * 9
+                costs[previous] = 100
+                costs[neighbour] = 100 - 0x10
+                nearer = neighbour if abs(neighbour - HALF) < abs(previous - HALF) else previous
+                self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0), nearer)
+                self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0x0F), nearer)
+                self.assertEqual(decide(costs, previous, 0x10, HALF, margin=0x10), previous)
+                self.assertEqual(decide(costs, previous, 0x10, HALF, margin=None), min(previous, neighbour))
+
+    def test_equal_distance_goes_to_lower_index(self):
+        costs = [500] * 9
+        costs[HALF - 1] = costs[HALF + 1] = 10
+        costs[HALF] = 40
+        self.assertEqual(decide(costs, HALF, 0x10, HALF), HALF - 1)
+        self.assertEqual(decide(costs, HALF, 0x10, HALF, margin=0x1D), HALF - 1)
+        self.assertEqual(decide(costs, HALF, 0x10, HALF, margin=0x1E), HALF)
+        costs[HALF] = 26
+        self.assertEqual(decide(costs, HALF, 0x10, HALF), HALF)
+        self.assertEqual(decide([7] * 9, HALF, 0, HALF), HALF)
+
+    def test_nearer_neighbour_wins_a_tie_between_neighbours(self):
+        for previous in range(1, 2 * HALF):
+            if previous == HALF:
+                continue
+            costs = [500] * 9
+            costs[previous - 1] = costs[previous + 1] = 10
+            costs[previous] = 90
+            nearer = previous - 1 if previous > HALF else previous + 1
+            self.assertEqual(decide(costs, previous, 0x10, HALF), nearer)
+            self.assertEqual(decide(costs, previous, 0x10, HALF, margin=None), previous - 1)
+
+    def test_window_edges(self):
+        self.assertEqual(decide([26, 10] + [500] * 7, 0, 0x10, HALF), 1)
+        self.assertEqual(decide([26, 10] + [500] * 7, 0, 0x10, HALF, margin=0x10), 0)
+        self.assertEqual(decide([500] * 7 + [10, 26], 8, 0x10, HALF), 7)
+        self.assertEqual(decide([500] * 7 + [10, 26], 8, 0x10, HALF, margin=0x10), 8)
+
+    def test_pairwise_form_matches(self):
+        for n_directions in (7, 9, 11):
+            half = (n_directions - 1) // 2
+            for previous in range(n_directions):
+                for values in itertools.product(range(5), repeat=3):
+                    costs = [9] * n_directions
+                    for offset, value in zip((-1, 0, 1), values):
+                        if 0 <= previous + offset < n_directions:
+                            costs[previous + offset] = value
+                    for penalty in range(4):
+                        for margin in range(4):
+                            self.assertEqual(decide(costs, previous, penalty, half, margin),
+                                             pairwise_winner(costs, previous, penalty, margin, half),
+                                             (n_directions, previous, costs, penalty, margin))
+
+    def test_margin_in_a_scan(self):
+        # Row 0 sees half the step, since the window clamps at row 0.
+        previous = [0x5000 + 0x18 * row for row in range(ROWS)]
+        following = [0x3000 + 0x18 * row for row in range(ROWS)]
+        lines = view(previous, 0) + view(constant(0x2000), 1) + view(following, 0)
+        kept = simulate(lines, Config(penalty=0x10, margin=0x30))
+        moved = simulate(lines, Config(penalty=0x10, margin=0x2F))
+        self.assertEqual({result.direction for result in kept.results}, {HALF})
+        self.assertEqual([result.direction for result in moved.results[:7]], [4, 3, 2, 1, 0, 0, 0])
 
 
 class WindowTest(unittest.TestCase):
