--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,16 +4,21 @@
 import os
 import random
 import sys
+from collections import Counter
+from functools import lru_cache
 from typing import NamedTuple, Optional
 
 from shandur_vid_model import (CHANNELS, COEFS_PER_CHANNEL, DEPTH, ROWS, SAMPLES_PER_VIEW, Config,
-                               Sample, read_n_directions, run)
+                               Sample, decide, directions, read_n_directions, run)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 PACKAGE = os.path.join(ROOT, "rtl", "vid_pkg.sv")
 CASES = os.path.join(ROOT, "tests", "cases")
 
 RESET_TRACK = 0x00000010
+MARGIN_TRACK = 0x00003010
+PLAIN_MOTION = 0x0000FFFF
+TIES_KEPT_TRACK = 0x00001010
 RESET_MOTION = 0x00400100
 NONE = 0xFFFFFFFF
 
@@ -231,6 +236,173 @@
     return views
 
 
+# ECO PATTERNS
+
+def tie_event(costs, previous, penalty, n_directions):
+    options = [q for q in (previous - 1, previous, previous + 1) if 0 <= q < n_directions]
+    scores = {q: costs[q] + (0 if q == previous else penalty) for q in options}
+    tied = tuple(q - previous for q in options if scores[q] == min(scores.values()))
+    return ("tie", previous, tied) if len(tied) > 1 else None
+
+
+def margin_event(costs, previous, margin, half, n_directions):
+    neighbours = [q for q in (previous - 1, previous + 1) if 0 <= q < n_directions]
+    best = min(neighbours, key=lambda q: (costs[q], abs(q - half), q))
+    lead = costs[previous] - costs[best]
+    if lead == margin:
+        return ("exact", previous, best - previous)
+    if lead == margin + 1:
+        return ("beyond", previous, best - previous)
+    return None
+
+
+def eco_event(kind, costs, previous, config, half, n_directions):
+    if kind == "tie":
+        return tie_event(costs, previous, config.penalty, n_directions)
+    return margin_event(costs, previous, config.margin, half, n_directions)
+
+
+def shown(event, candidates, decision):
+    # An event counts only where another decision would change the estimate.
+    if event is None:
+        return False
+    previous = event[1]
+    others = [previous + offset for offset in event[2]] if event[0] == "tie" else [previous, previous + event[2]]
+    return all(candidates[other] != candidates[decision] for other in others if other != decision)
+
+
+def event_obeyed(event, result, config, half):
+    kind, previous, shape = event
+    if kind == "exact":
+        return result.direction == previous
+    if kind == "beyond":
+        return result.direction == previous + shape
+    winner = min((previous + offset for offset in shape), key=lambda q: (abs(q - half), q))
+    if winner != previous and result.costs[winner] + config.margin >= result.costs[previous]:
+        return result.direction == previous
+    return result.direction == winner
+
+
+def tie_needs(n_directions, count):
+    needs = {}
+    for previous in range(n_directions):
+        if previous > 0:
+            needs[("tie", previous, (-1, 0))] = count
+        if previous < n_directions - 1:
+            needs[("tie", previous, (0, 1))] = count
+        if 0 < previous < n_directions - 1:
+            needs[("tie", previous, (-1, 1))] = count
+            needs[("tie", previous, (-1, 0, 1))] = count
+    return needs
+
+
+def margin_needs(n_directions, count):
+    needs = {}
+    for kind in ("exact", "beyond"):
+        for previous in range(n_directions):
+            if previous > 0:
+                needs[(kind, previous, -1)] = count
+            if previous < n_directions - 1:
+                needs[(kind, previous, 1)] = count
+    return needs
+
+
+def channel_steps(previous_rows, next_rows, config, half):
+    decision = half
+    steps = []
+    for row in range(ROWS):
+        costs, candidates = directions(previous_rows, next_rows, row, half)
+        kept = decision
+        decision = decide(costs, kept, config.penalty, half, config.margin)
+        steps.append((kept, costs, candidates, decision))
+    return steps
+
+
+def steered_pair(rng, half, target, tail, step):
+    # Rows before the turn put the cost minimum near the target direction and let it drift slowly.
+    # After the turn the costs rise or fall by exactly `step` per direction, or take coarse levels
+    # `step` apart. Both views also move apart by a different amount per row, so that the candidates
+    # of neighbouring directions differ.
+    turn = rng.randint(5, 16)
+    rate = rng.randint(0x40, 0x90)
+    drift = rng.choice((-1, 1)) * rng.randint(0x08, 0x18)
+    level = rng.randint(0x4000, 0x6000)
+    previous = [level - 2 * rate * (target - half) + (rate + drift) * row for row in range(turn)]
+    following = [level + (rate - drift) * row for row in range(turn)]
+
+    if tail == "coarse":
+        base = rng.randint(0x3000, 0x9000)
+        levels = rng.choice((2, 3))
+        previous += [base + step * rng.randint(0, levels) for _ in range(turn, ROWS)]
+        following += [base + step * rng.randint(0, levels) for _ in range(turn, ROWS)]
+    else:
+        sign = 1 if tail == "rising" else -1
+        spread = rng.choice((-1, 1)) * rng.randint(0x40, 0x180)
+        upward = (sign * step + spread) // 2
+        downward = sign * step - upward
+        gap = previous[-1] - following[-1]
+        jump = 4 * step + max(0, -spread) * ROWS + rng.randint(0x100, 0x400) - gap
+        previous += [previous[-1] + jump + upward * (row - turn + 1) for row in range(turn, ROWS)]
+        following += [following[-1] + downward * (row - turn + 1) for row in range(turn, ROWS)]
+
+    if min(previous + following) < 0 or max(previous + following) > 0xFFFF:
+        return None
+    return previous, following
+
+
+def probe_views(rng, half, needs, config, kind, tails, accept=lambda pair: True, limit=40000):
+    # Channels are drawn until no event is needed any more, then at random.
+    n_directions = 2 * half + 1
+    counts = Counter()
+    pairs = []
+    for _ in range(limit):
+        if len(pairs) == CHANNELS:
+            break
+        tail, step = rng.choice(tails)
+        pair = steered_pair(rng, half, rng.randrange(n_directions), tail, step)
+        if pair is None or not accept(pair):
+            continue
+        events = Counter()
+        for kept, costs, candidates, decision in channel_steps(*pair, config, half):
+            event = eco_event(kind, costs, kept, config, half, n_directions)
+            if shown(event, candidates, decision):
+                events[event] += 1
+        useful = any(counts[event] < needs[event] for event in events if event in needs)
+        missing = any(counts[event] < count for event, count in needs.items())
+        if useful or not missing:
+            counts.update(events)
+            pairs.append(pair)
+    if len(pairs) < CHANNELS:
+        raise RuntimeError(f"only {len(pairs)} channels found for the {kind} probes")
+    rng.shuffle(pairs)
+    views = [[0] * SAMPLES_PER_VIEW for _ in range(3)]
+    for channel, (previous, following) in enumerate(pairs):
+        place(views, channel, previous, following)
+    return views
+
+
+def margin_views(half, rng):
+    n_directions = 2 * half + 1
+    config = Config.from_registers(MARGIN_TRACK, PLAIN_MOTION)
+    zero = Config.from_registers(RESET_TRACK, PLAIN_MOTION)
+    step = config.margin
+    tails = [(tail, step + offset) for tail in ("rising", "falling") for offset in (-1, 0, 1)]
+
+    # Without a tie at margin 0 the base revision would decide the same, so a channel with one is left out.
+    def accept(pair):
+        return all(tie_event(costs, kept, zero.penalty, n_directions) is None
+                   for kept, costs, _, _ in channel_steps(*pair, zero, half))
+
+    return probe_views(rng, half, margin_needs(n_directions, 4), config, "margin", tails, accept)
+
+
+def tie_views(half, rng):
+    config = Config.from_registers(RESET_TRACK, PLAIN_MOTION)
+    step = config.penalty
+    tails = [("rising", step), ("falling", step), ("coarse", step)]
+    return probe_views(rng, half, tie_needs(2 * half + 1, 4), config, "tie", tails)
+
+
 # STIMULUS
 
 def zero_line(rng):
@@ -428,7 +600,54 @@
     return Case("malformed", lines, RESET_TRACK, RESET_MOTION, 0)
 
 
-BUILDERS = [workload, gaps, tracker, scan_a, scan_b, malformed, traffic, fresh, retune_a, retune_b]
+@lru_cache
+def margin_lines(half):
+    rng = random.Random(1101)
+    energies = alternate(3)
+    return stream(margin_views(half, rng), energies, no_gaps, zero_line, rng)
+
+
+def margin(half):
+    return Case("margin", margin_lines(half), MARGIN_TRACK, PLAIN_MOTION, 0)
+
+
+def margin_zero(half):
+    return Case("margin_zero", margin_lines(half), RESET_TRACK, PLAIN_MOTION, 0)
+
+
+@lru_cache
+def remargin_lines(half):
+    rng = random.Random(1102)
+    energies = alternate(3, first=1)
+    views = margin_views(half, rng)
+    return stream(views, energies, random_gaps(rng, 0.06, 3), zero_line, rng, energy_noise=True)
+
+
+def remargin_a(half):
+    return Case("remargin_a", remargin_lines(half), RESET_TRACK, PLAIN_MOTION, 1)
+
+
+def remargin_b(half):
+    return Case("remargin_b", remargin_lines(half), MARGIN_TRACK, PLAIN_MOTION, 1)
+
+
+@lru_cache
+def tie_lines(half):
+    rng = random.Random(1103)
+    energies = alternate(3)
+    return stream(tie_views(half, rng), energies, no_gaps, zero_line, rng)
+
+
+def ties(half):
+    return Case("ties", tie_lines(half), RESET_TRACK, PLAIN_MOTION, 0)
+
+
+def ties_kept(half):
+    return Case("ties_kept", tie_lines(half), TIES_KEPT_TRACK, PLAIN_MOTION, 0)
+
+
+BUILDERS = [workload, gaps, tracker, scan_a, scan_b, malformed, traffic, fresh, retune_a, retune_b,
+            margin, margin_zero, remargin_a, remargin_b, ties, ties_kept]
 
 DESCRIPTIONS = {
     "workload": "Five views back to back, so that each stream reads every bank, with moving oblique edges and a pulsing region.",
@@ -441,6 +660,12 @@
     "fresh": "Three views of random data with random gaps, preceded by samples without a view start.",
     "retune_a": "Three views with a few gaps, at the reset values of TRACK and MOTION.",
     "retune_b": "The stimulus of retune_a at other TRACK and MOTION values, for a change in mid-scan.",
+    "margin": "Three views of cost slopes of the margin and one either side of it, at margin 0x30 and penalty 0x10.",
+    "margin_zero": "The stimulus of margin at margin 0, where every decision is that of the base revision.",
+    "remargin_a": "Margin slopes with a few gaps at margin 0, on the second table.",
+    "remargin_b": "The stimulus of remargin_a at margin 0x30, for a margin change in mid-scan.",
+    "ties": "Three views of cost slopes and coarse levels that tie at penalty 0x10 in every direction, margin 0.",
+    "ties_kept": "The stimulus of ties at a margin equal to the penalty, where a tie with the kept direction keeps it.",
 }
 
 
@@ -485,11 +710,40 @@
         need(any(0 < result.factor < 16 for result in results), "no middle factor")
         need(any(result.factor == 16 for result in results), "no factor 16")
     if case.name in ("scan_a", "scan_b"):
-        lower = sum(exact(result, result.previous - 1) and result.direction == result.previous - 1
-                    for result in results)
-        upper = sum(exact(result, result.previous + 1) and result.direction == result.previous
-                    for result in results)
-        need(lower > 40 and upper > 40, f"exact-penalty ties {lower} below, {upper} above")
+        moved = 0
+        kept = 0
+        for result in results:
+            p = result.previous
+            for neighbour in (p - 1, p + 1):
+                if not exact(result, neighbour):
+                    continue
+                if abs(neighbour - half) < abs(p - half):
+                    moved += result.direction == neighbour
+                else:
+                    kept += result.direction == p
+        need(moved + kept > 80, f"exact-penalty ties {moved} moved, {kept} kept")
+    if case.name in ("margin", "ties", "ties_kept"):
+        config = Config.from_registers(case.track, case.motion)
+        kind = "tie" if case.name.startswith("ties") else "margin"
+        needs = tie_needs(n_directions, 4) if kind == "tie" else margin_needs(n_directions, 4)
+        views = [[line.data for line in case.lines if line.valid][view * SAMPLES_PER_VIEW:(view + 1) * SAMPLES_PER_VIEW]
+                 for view in range(3)]
+        counts = Counter()
+        for result in results:
+            base = result.channel * ROWS
+            _, candidates = directions(views[0][base:base + ROWS], views[2][base:base + ROWS], result.row, half)
+            event = eco_event(kind, list(result.costs), result.previous, config, half, n_directions)
+            if shown(event, candidates, result.direction):
+                counts[event] += 1
+                if not event_obeyed(event, result, config, half):
+                    problems.append(f"channel {result.channel} row {result.row}: {event} went to {result.direction}")
+        short = [f"{event} {counts[event]}" for event, count in needs.items() if counts[event] < count]
+        need(not short, "too few events: " + ", ".join(short))
+    if case.name == "margin_zero":
+        base = run(case.lines, Config.from_registers(case.track, case.motion, eco=False), COEF_A, n_directions)
+        need([result.data for result in results] == [result.data for result in base.results],
+             "margin 0 does not give the base revision's results")
+        need(sum(result.direction != result.previous for result in results) > 1000, "few moves at margin 0")
     if case.name == "malformed":
         need(outcome.status == 0xE, f"status {outcome.status:#x}")
     if case.name == "gaps":
