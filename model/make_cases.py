#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from typing import NamedTuple, Optional

from shandur_vid_model import (CHANNELS, COEFS_PER_CHANNEL, DEPTH, ROWS, SAMPLES_PER_VIEW, Config,
                               Sample, read_n_directions, run)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "vid_pkg.sv")
CASES = os.path.join(ROOT, "tests", "cases")

RESET_TRACK = 0x00000010
RESET_MOTION = 0x00400100
NONE = 0xFFFFFFFF


# COEFFICIENT TABLES

def calibration(water, iodine, extremes):
    table = []
    for channel in range(CHANNELS):
        u = (channel - 127.5) / 127.5
        row = [round(term(u)) for term in water + iodine]
        table.append(extremes.get(channel, row))
    for row in table:
        assert len(row) == COEFS_PER_CHANNEL and all(-8192 <= value <= 8191 for value in row)
    return table


HIGH = [8191] * 6
LOW = [-8192] * 6

# c0 has 8 fraction bits, c1 and c2 have 10, c3 to c5 have 12
COEF_A = calibration(
    water=[lambda u: -5 + 9 * u * u,
           lambda u: 1024 * (0.58 + 0.05 * u * u + 0.01 * math.sin(3 * u)),
           lambda u: 1024 * (0.71 - 0.04 * u * u),
           lambda u: 4096 * (0.006 + 0.004 * u * u),
           lambda u: 4096 * (-0.010 + 0.002 * u),
           lambda u: 4096 * (0.005 - 0.002 * u * u)],
    iodine=[lambda u: 4 - 6 * u * u,
            lambda u: 1024 * (2.10 + 0.15 * u * u),
            lambda u: 1024 * (-2.55 - 0.12 * u * u + 0.01 * u),
            lambda u: 4096 * (-0.012 + 0.003 * u * u),
            lambda u: 4096 * (0.020 - 0.004 * u * u),
            lambda u: 4096 * (-0.009 + 0.001 * u)],
    extremes={112: [-8192] + [8191] * 5 + [8191] + [-8192] * 5,
              120: HIGH + LOW,
              136: LOW + HIGH})

COEF_B = calibration(
    water=[lambda u: 3 - 4 * u * u,
           lambda u: 1024 * (0.52 + 0.07 * u * u),
           lambda u: 1024 * (0.83 - 0.06 * u * u + 0.02 * math.cos(2 * u)),
           lambda u: 4096 * (0.004 + 0.006 * u * u),
           lambda u: 4096 * (-0.007 - 0.002 * u * u),
           lambda u: 4096 * (0.003 + 0.001 * u)],
    iodine=[lambda u: -3 + 5 * u * u,
            lambda u: 1024 * (1.62 + 0.11 * u * u),
            lambda u: 1024 * (-1.86 - 0.10 * u * u),
            lambda u: 4096 * (-0.008 + 0.002 * u * u),
            lambda u: 4096 * (0.015 - 0.003 * u),
            lambda u: 4096 * (-0.006 + 0.002 * u * u)],
    extremes={108: [-8192] + [8191] * 5 + [8191] + [-8192] * 5,
              118: LOW + HIGH,
              138: HIGH + LOW})


# PHANTOM

ROW_PITCH = 0.0625      # cm
CHANNEL_PITCH = 0.18    # cm
VIEW_STEP = 2 * math.pi / 984
EDGE_WIDTH = 0.3 * ROW_PITCH


class Body(NamedTuple):
    x: float
    y: float
    a: float
    b: float
    angle: float
    low: float                      # added attenuation, 1/cm
    high: float
    edge: Optional[float] = None    # z of the upper end at view 0, cm
    tilt: float = 0.0               # dz/dt of that end
    speed: float = 0.0              # cm per view
    pulse: float = 0.0              # relative change of size


THORAX = [
    Body(0.0, 0.0, 16.0, 11.5, 0.0, 0.228, 0.188),
    Body(-7.0, 2.0, 4.5, 6.5, 0.2, -0.170, -0.140),
    Body(7.0, 2.0, 4.5, 6.5, -0.2, -0.170, -0.140),
    Body(0.0, -7.5, 1.8, 1.6, 0.0, 0.420, 0.250),
    Body(-2.0, 1.5, 4.8, 4.0, 0.5, 0.060, 0.035, pulse=0.12),
    Body(1.5, -4.0, 1.3, 1.3, 0.0, 0.320, 0.160, edge=0.3, tilt=0.35, speed=-0.09),
    Body(0.0, 9.5, 2.0, 0.7, 0.0, 0.450, 0.270, edge=-0.2, tilt=-0.25, speed=0.12),
    Body(5.0, -3.0, 1.0, 1.6, 0.3, 0.300, 0.150, edge=0.5, tilt=0.5, speed=0.06),
    Body(-6.0, -5.0, 2.2, 3.0, 0.7, 0.100, 0.050, edge=-0.4, tilt=-0.15, speed=-0.15),
    Body(9.0, -2.0, 1.2, 0.9, 0.0, 0.500, 0.300, edge=0.1, tilt=0.6, speed=0.2),
]


def varied(bodies, rng):
    result = [bodies[0]]
    for body in bodies[1:]:
        result.append(body._replace(
            x=body.x + rng.uniform(-1.5, 1.5),
            y=body.y + rng.uniform(-1.5, 1.5),
            edge=None if body.edge is None else body.edge + rng.uniform(-0.3, 0.3),
            speed=body.speed * rng.uniform(0.6, 1.4)))
    return result


def chord(body, t, theta, scale):
    a = body.a * scale
    b = body.b * scale
    phi = theta - body.angle
    spread = (a * math.cos(phi)) ** 2 + (b * math.sin(phi)) ** 2
    centre = body.x * math.cos(theta) + body.y * math.sin(theta)
    distance = t - centre
    if distance * distance >= spread:
        return 0.0, distance
    return 2 * a * b * math.sqrt(spread - distance * distance) / spread, distance


def phantom(bodies, energies, rng, first_angle=0.0, noise=0.001):
    views = []
    for view, energy in enumerate(energies):
        theta = first_angle + view * VIEW_STEP
        values = [0] * SAMPLES_PER_VIEW
        for channel in range(CHANNELS):
            t = (channel - 127.5) * CHANNEL_PITCH
            flat = 0.0
            ends = []
            for body in bodies:
                scale = 1.0 + body.pulse * math.sin(2 * math.pi * view / 3.7 + body.x)
                length, distance = chord(body, t, theta, scale)
                if length == 0.0:
                    continue
                weight = (body.high if energy else body.low) * length
                if body.edge is None:
                    flat += weight
                else:
                    ends.append((weight, body.edge + body.tilt * distance + body.speed * view))
            for row in range(ROWS):
                z = (row - 15.5) * ROW_PITCH
                total = flat
                for weight, top in ends:
                    total += weight * min(1.0, max(0.0, (top - z) / EDGE_WIDTH + 0.5))
                total += rng.gauss(0.0, noise * (1.0 + total / 4.0))
                values[channel * ROWS + row] = min(0xFFFF, max(0, round(total * 4096)))
        views.append(values)
    return views


def random_views(count, rng):
    return [[rng.randrange(0x10000) for _ in range(SAMPLES_PER_VIEW)] for _ in range(count)]


# TRACKER PATTERNS

def ramp_pair(start_previous, start_next, rising, falling):
    previous = [start_previous + rising * row for row in range(ROWS)]
    following = [start_next + falling * row for row in range(ROWS)]
    return previous, following


def penalty_probes(views, penalty, half, rng, period=16):
    # Rising ramps put cost[p - 1] + penalty exactly on cost[p], and falling ramps do the same for p + 1.
    rising = penalty // 2 + 1
    falling = penalty - rising
    for channel in range(CHANNELS):
        kind = channel % period
        if kind not in (5, 9, 13):
            continue
        offset = penalty * rng.randint(1, half) + rng.randint(0, 40)
        base = rng.randint(0x6000, 0x9000)
        if kind != 13:
            previous, following = ramp_pair(base + offset, base, rising, falling)
        else:
            previous, following = ramp_pair(base + offset, base, -rising, -falling)
        place(views, channel, previous, following)


def place(views, channel, previous, following):
    measured = [(x + y) // 2 for x, y in zip(previous, following)]
    for view, rows in zip(views, (previous, measured, following)):
        for row in range(ROWS):
            view[channel * ROWS + row] = min(0xFFFF, max(0, rows[row]))


def tracker_views(half, rng):
    views = [[0] * SAMPLES_PER_VIEW for _ in range(3)]
    for channel in range(CHANNELS):
        family = channel % 8
        level = rng.randint(0x1000, 0x6000)
        if family == 0:
            previous = [level] * ROWS
            following = [level] * ROWS
        elif family in (1, 2, 3):
            shift = {1: half, 2: -half, 3: rng.choice((half + 2, -half - 2))}[family]
            slope = rng.randint(40, 400)
            previous = [level + slope * (row - shift) + 0x1000 for row in range(ROWS)]
            following = [level + slope * (row + shift) + 0x1000 for row in range(ROWS)]
        elif family == 4:
            step = rng.choice((1, 16, 256))
            previous = [level + step * rng.randint(0, 2) for _ in range(ROWS)]
            following = [level + step * rng.randint(0, 2) for _ in range(ROWS)]
        elif family == 5:
            shift = rng.randint(-half, half)
            edge = rng.randint(10, 21)
            jump = rng.randint(0x100, 0x3000)
            previous = [level + (jump if row >= edge - shift else 0) for row in range(ROWS)]
            following = [level + (jump if row >= edge + shift else 0) for row in range(ROWS)]
        elif family == 6:
            delta = rng.choice((0, 0x100, 0x240, 0x300, 0x3C0, 0x500, 0x1000))
            phase = rng.uniform(0, 2 * math.pi)
            previous = [level + round(600 * math.sin(row / 5 + phase)) for row in range(ROWS)]
            following = [value + delta + rng.randint(0, 0x40) for value in previous]
        else:
            width = rng.choice((4, 64, 2048))
            previous = [level + rng.randint(0, width) for _ in range(ROWS)]
            following = [level + rng.randint(0, width) for _ in range(ROWS)]
        place(views, channel, previous, following)
    return views


# STIMULUS

def zero_line(rng):
    return Sample()


def noise_line(rng):
    return Sample(0, rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 1), rng.randrange(0x10000))


def stream(views, energies, gap, idle, rng, energy_noise=False, lines=None):
    lines = [] if lines is None else lines
    for view, (values, energy) in enumerate(zip(views, energies)):
        for position in range(SAMPLES_PER_VIEW):
            bit = energy if position == 0 or not energy_noise else rng.randint(0, 1)
            lines.append(Sample(1, int(position == 0), int(position % ROWS == 0), bit, values[position]))
            for _ in range(gap(view, position)):
                lines.append(idle(rng))
    return lines


def no_gaps(view, position):
    return 0


def random_gaps(rng, chance, longest, boundaries=None):
    def gap(view, position):
        if position == SAMPLES_PER_VIEW - 1 and boundaries is not None:
            return boundaries[view] if view < len(boundaries) else 0
        return rng.randint(1, longest) if rng.random() < chance else 0
    return gap


def edge_gaps(half, rng, views=(1, 2), boundaries=None, skip=8):
    # Gaps next to both ends of a channel, where the window pads or holds a partial channel.
    near = set(range(half)) | set(range(ROWS - 1 - half, ROWS))

    def gap(view, position):
        if position == SAMPLES_PER_VIEW - 1 and boundaries is not None:
            return boundaries[view] if view < len(boundaries) else 0
        channel, row = divmod(position, ROWS)
        if view in views and channel % skip != skip - 1 and row in near:
            return rng.randint(1, half)
        return rng.randint(1, 3) if rng.random() < 0.03 else 0
    return gap


def alternate(count, first=0):
    return [(first + view) % 2 for view in range(count)]


# CASES

class Case(NamedTuple):
    name: str
    lines: list
    track: int
    motion: int
    table: int


def workload(half):
    rng = random.Random(1001)
    energies = alternate(5)
    views = phantom(THORAX, energies, rng)
    return Case("workload", stream(views, energies, no_gaps, zero_line, rng),
                RESET_TRACK, RESET_MOTION, 0)


def gaps(half):
    rng = random.Random(1002)
    energies = alternate(3, first=1)
    views = phantom(varied(THORAX, rng), energies, rng, first_angle=0.7)
    gap = edge_gaps(half, rng, boundaries=[1, half + 2])
    return Case("gaps", stream(views, energies, gap, zero_line, rng), RESET_TRACK, RESET_MOTION, 0)


def tracker(half):
    rng = random.Random(1003)
    energies = alternate(3)
    views = tracker_views(half, rng)
    return Case("tracker", stream(views, energies, no_gaps, zero_line, rng), 0x00000000, 0x00800200, 0)


def scan_a(half):
    rng = random.Random(1004)
    energies = alternate(3)
    views = phantom(varied(THORAX, rng), energies, rng, first_angle=1.9)
    penalty_probes(views, 0x20, half, rng)
    gap = random_gaps(rng, 0.03, 4, boundaries=[half, 2])
    return Case("scan_a", stream(views, energies, gap, noise_line, rng), 0x00000020, 0x00200400, 0)


def scan_b(half):
    rng = random.Random(1005)
    energies = alternate(3, first=1)
    views = phantom(varied(THORAX, rng), energies, rng, first_angle=3.1)
    penalty_probes(views, 0xFF, half, rng)
    gap = random_gaps(rng, 0.03, 4, boundaries=[half + 1, 3])
    return Case("scan_b", stream(views, energies, gap, zero_line, rng, energy_noise=True),
                0x000000FF, 0x00FF0000, 1)


def traffic(half):
    rng = random.Random(1006)
    energies = alternate(3)
    views = phantom(varied(THORAX, rng), energies, rng, first_angle=4.4)
    gap = random_gaps(rng, 0.125, 3)
    lines = [noise_line(rng) for _ in range(5)]
    return Case("traffic", stream(views, energies, gap, noise_line, rng, energy_noise=True, lines=lines),
                RESET_TRACK, RESET_MOTION, 0)


def retune_views(half):
    rng = random.Random(1008)
    energies = alternate(3)
    views = phantom(varied(THORAX, rng), energies, rng, first_angle=2.2)
    gap = random_gaps(rng, 0.06, 3)
    return stream(views, energies, gap, zero_line, rng, energy_noise=True)


def retune_a(half):
    return Case("retune_a", retune_views(half), RESET_TRACK, RESET_MOTION, 0)


def retune_b(half):
    return Case("retune_b", retune_views(half), 0x00000060, 0x00800040, 0)


def fresh(half):
    rng = random.Random(1007)
    energies = alternate(3, first=1)
    views = random_views(3, rng)

    # tail of an earlier view, dropped while waiting for det_view_start
    lines = []
    for position in range(SAMPLES_PER_VIEW - 40, SAMPLES_PER_VIEW):
        lines.append(Sample(1, 0, int(position % ROWS == 0), rng.randint(0, 1), rng.randrange(0x10000)))
    lines += [noise_line(rng) for _ in range(3)]

    gap = random_gaps(rng, 0.06, 3, boundaries=[rng.randint(0, half + 2), rng.randint(0, half + 2)])
    return Case("fresh", stream(views, energies, gap, noise_line, rng, energy_noise=True, lines=lines),
                0x00000004, 0x00C00300, 0)


def malformed(half):
    rng = random.Random(1008)
    lines = []
    bodies = varied(THORAX, rng)

    def views(energies, angle):
        return phantom(bodies, energies, rng, first_angle=angle)

    def send(values, energy, first=0, last=SAMPLES_PER_VIEW):
        for position in range(first, last):
            lines.append(Sample(1, int(position == 0), int(position % ROWS == 0), energy,
                                values[position % SAMPLES_PER_VIEW]))

    def idle(count):
        lines.extend(zero_line(rng) for _ in range(count))

    # two good views, then a short view cut by the next det_view_start
    first = views([0, 1, 0], 0.2)
    send(first[0], 0)
    send(first[1], 1)
    send(first[2], 0, last=1100)

    # good views from the early start, then a long view
    second = views([1, 0, 1], 1.2)
    send(second[0], 1)
    send(second[1], 0)
    send(second[2], 1, last=SAMPLES_PER_VIEW + 1)
    send(second[2], 1, first=1, last=24)
    idle(7)

    # row_start on a wrong sample
    third = views([0], 2.2)
    send(third[0], 0, last=700)
    lines.append(Sample(1, 0, 1, 0, third[0][700]))
    send(third[0], 0, first=701, last=760)
    idle(5)

    # det_view_start without det_row_start
    lines.append(Sample(1, 1, 0, 1, third[0][0]))
    send(third[0], 1, first=1, last=200)
    idle(5)

    # two views of one energy, then good views
    fourth = views([0, 0, 1, 0, 1], 3.2)
    send(fourth[0], 0)
    send(fourth[1], 0)
    send(fourth[2], 1)
    send(fourth[3], 0)
    send(fourth[4], 1)
    return Case("malformed", lines, RESET_TRACK, RESET_MOTION, 0)


BUILDERS = [workload, gaps, tracker, scan_a, scan_b, malformed, traffic, fresh, retune_a, retune_b]

DESCRIPTIONS = {
    "workload": "Five views back to back, so that each stream reads every bank, with moving oblique edges and a pulsing region.",
    "gaps": "Three views with gaps of 1 to HALF edges next to both ends of most channels of views 1 and 2.",
    "tracker": "Three views of ramps, steps and coarse levels that force ties and both range ends at penalty 0.",
    "scan_a": "Three views with some gaps and ramps whose costs differ by exactly the penalty of 0x20.",
    "scan_b": "Three views on the second table at penalty 255 with the full motion blend.",
    "malformed": "Short, long, mis-tagged and same-energy views, then a scan that completes.",
    "traffic": "Three views with about 20 % idle edges and random values on idle lines.",
    "fresh": "Three views of random data with random gaps, preceded by samples without a view start.",
    "retune_a": "Three views with a few gaps, at the reset values of TRACK and MOTION.",
    "retune_b": "The stimulus of retune_a at other TRACK and MOTION values, for a change in mid-scan.",
}


# COVERAGE

def coverage(case, outcome, half, n_directions):
    results = outcome.results
    penalty = case.track & 0xFF
    problems = []

    def need(condition, text):
        if not condition:
            problems.append(text)

    def ties(result):
        options = [q for q in (result.previous - 1, result.previous, result.previous + 1)
                   if 0 <= q < n_directions]
        scores = [result.costs[q] + (0 if q == result.previous else penalty) for q in options]
        return scores.count(min(scores)) > 1

    def exact(result, neighbour):
        p = result.previous
        return 0 <= neighbour < n_directions and result.costs[neighbour] + penalty == result.costs[p] \
            and result.costs[p] <= min(result.costs[q] + penalty for q in (p - 1, p + 1)
                                       if 0 <= q < n_directions)

    fields = [result.fields for result in results]
    if case.name in ("workload", "fresh"):
        for name in ("water", "iodine"):
            need(any(item[name] == 32767 for item in fields), f"{name} never saturates high")
            need(any(item[name] == -32768 for item in fields), f"{name} never saturates low")
    if case.name in ("workload", "gaps", "scan_a", "scan_b", "traffic"):
        need(sum(result.direction != half for result in results) > len(results) // 100,
             "the tracker stays straight across")
        need(sum(result.factor > 0 for result in results) > len(results) // 100, "the motion blend is idle")
    if case.name == "tracker":
        need(sum(ties(result) for result in results) > 500, "too few ties")
        need(sum(result.direction == 0 for result in results) > 100, "direction 0 is rare")
        need(sum(result.direction == n_directions - 1 for result in results) > 100,
             "the last direction is rare")
        need(any(result.factor == 0 for result in results), "no factor 0")
        need(any(0 < result.factor < 16 for result in results), "no middle factor")
        need(any(result.factor == 16 for result in results), "no factor 16")
    if case.name in ("scan_a", "scan_b"):
        lower = sum(exact(result, result.previous - 1) and result.direction == result.previous - 1
                    for result in results)
        upper = sum(exact(result, result.previous + 1) and result.direction == result.previous
                    for result in results)
        need(lower > 40 and upper > 40, f"exact-penalty ties {lower} below, {upper} above")
    if case.name == "malformed":
        need(outcome.status == 0xE, f"status {outcome.status:#x}")
    if case.name == "gaps":
        need(max(result.latency for result in results) == DEPTH + half, "the worst latency is not D + HALF")
    return problems


# FILES

def full_rate_stretch(lines):
    best = (NONE, NONE)
    start = None
    for index, line in enumerate(lines + [Sample()]):
        if line.valid and start is None:
            start = index
        elif not line.valid and start is not None:
            if index - start >= 2 * SAMPLES_PER_VIEW and (best[0] == NONE or index - start > best[1] - best[0] + 1):
                best = (start, index - 1)
            start = None
    return best


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_table(path, table):
    write_lines(path, [f"{value & 0x3FFF:04x}" for row in table for value in row])


def write_case(case, outcome):
    stretch = full_rate_stretch(case.lines)
    worst = max(result.latency for result in outcome.results)
    config = [case.track, case.motion, case.table, outcome.status & 0xE, outcome.view_count,
              len(case.lines), len(outcome.results), stretch[0], stretch[1], worst] + [0] * 6
    write_lines(os.path.join(CASES, f"{case.name}.stim.hex"), [f"{line.word():05x}" for line in case.lines])
    write_lines(os.path.join(CASES, f"{case.name}.expect.hex"), [f"{result.word():025x}" for result in outcome.results])
    write_lines(os.path.join(CASES, f"{case.name}.cfg.hex"), [f"{value:08x}" for value in config])
    return stretch, worst


def write_readme(rows, n_directions):
    text = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by model/make_cases.py from the reference model,",
        f"here for ``N_DIRECTIONS = {n_directions}`` as read from ``vid_pkg``. Regenerate them from the",
        "repository root after a change of the model or of ``N_DIRECTIONS``::",
        "",
        "   python3 model/make_cases.py",
        "",
        "The run is deterministic, so an unchanged model gives identical files. Each case is one scan",
        "from a freshly enabled block. Lines 7 and 8 of a configuration file give the longest run of",
        "valid stimulus lines when it spans at least two views, since only then does a whole view of",
        "results leave at one per edge.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Stimulus lines",
        "     - Results",
        "     - Content",
    ]
    for name, lines, results in rows:
        text += [f"   * - ``{name}``", f"     - {lines}", f"     - {results}", f"     - {DESCRIPTIONS[name]}"]
    write_lines(os.path.join(CASES, "README.rst"), text)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("--only", nargs="*", help="build only these cases and write nothing")
    arguments = parser.parse_args()

    n_directions = read_n_directions(PACKAGE)
    half = (n_directions - 1) // 2
    failed = False
    rows = []
    if arguments.only is None:
        os.makedirs(CASES, exist_ok=True)
        write_table(os.path.join(CASES, "coef_a.hex"), COEF_A)
        write_table(os.path.join(CASES, "coef_b.hex"), COEF_B)

    for builder in BUILDERS:
        if arguments.only is not None and builder.__name__ not in arguments.only:
            continue
        case = builder(half)
        table = COEF_B if case.table else COEF_A
        outcome = run(case.lines, Config.from_registers(case.track, case.motion), table, n_directions)
        problems = coverage(case, outcome, half, n_directions)
        for problem in problems:
            print(f"{case.name}: {problem}", file=sys.stderr)
        failed |= bool(problems)
        if not outcome.results:
            print(f"{case.name}: no results", file=sys.stderr)
            failed = True
            continue
        if arguments.only is None:
            stretch, worst = write_case(case, outcome)
        else:
            stretch, worst = full_rate_stretch(case.lines), max(r.latency for r in outcome.results)
        rows.append((case.name, len(case.lines), len(outcome.results)))
        print(f"{case.name:10s} lines {len(case.lines):6d}  results {len(outcome.results):6d}  "
              f"status {outcome.status:#x}  views {outcome.view_count}  latency {worst}  "
              f"full rate {stretch[0]:#x}..{stretch[1]:#x}")

    if arguments.only is None:
        write_readme(rows, n_directions)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
