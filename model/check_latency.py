#!/usr/bin/env python3
import argparse
import random
import sys

from make_cases import COEF_A, alternate, edge_gaps, no_gaps, random_views, stream, zero_line
from shandur_vid_model import DEPTH, LATENCY_BOUND, ROWS, SAMPLES_PER_VIEW, Config, run

SIZES = (7, 9, 11)


def check(n_directions, depth):
    half = (n_directions - 1) // 2
    rng = random.Random(3000 + n_directions)
    energies = alternate(3)
    views = random_views(3, rng)
    patterns = {"full rate": no_gaps,
                "edge gaps": edge_gaps(half, rng, boundaries=[half + 2, half + 2], skip=ROWS)}

    errors = []
    worst = {}
    for name, gap in patterns.items():
        lines = stream(views, energies, gap, zero_line, rng)
        outcome = run(lines, Config(), COEF_A, n_directions, depth=depth)
        if len(outcome.results) != SAMPLES_PER_VIEW:
            errors.append(f"{name}: {len(outcome.results)} results")
        if not outcome.results:
            continue
        for result in outcome.results:
            expected = DEPTH + max(0, result.row + half - (ROWS - 1))
            if result.latency != expected or result.edge != result.centre + DEPTH:
                errors.append(f"{name}: channel {result.channel} row {result.row} latency "
                              f"{result.latency}, expected {expected}")
                break
        worst[name] = max(result.latency for result in outcome.results)
        if worst[name] != DEPTH + half:
            errors.append(f"{name}: worst latency {worst[name]} is not D + HALF = {DEPTH + half}")
        if worst[name] > LATENCY_BOUND:
            errors.append(f"{name}: worst latency {worst[name]} exceeds {LATENCY_BOUND}")
    return worst, errors


def report(depth):
    failed = False
    for n_directions in SIZES:
        worst, errors = check(n_directions, depth)
        overall = max(worst.values()) if worst else None
        parts = ", ".join(f"{name} {value}" for name, value in worst.items())
        print(f"N_DIRECTIONS {n_directions:2d}  HALF {(n_directions - 1) // 2}  worst latency {overall} "
              f"({parts})  {'FAIL' if errors else 'pass'}")
        for error in errors:
            print(f"  {error}")
        failed |= bool(errors)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check the result latency of the model at N_DIRECTIONS 7, 9 and 11.")
    parser.add_argument("--depth", type=int, default=DEPTH, help="register stages given to the model")
    parser.add_argument("--self-test", action="store_true",
                        help="also run with one stage too many and require that run to fail")
    arguments = parser.parse_args()

    failed = report(arguments.depth)
    if arguments.self_test:
        print(f"self-test with {DEPTH + 1} stages")
        if not report(DEPTH + 1):
            print("self-test: a wrong depth was not caught")
            failed = True
        else:
            print("self-test: the wrong depth was caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
