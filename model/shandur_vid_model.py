import re
from dataclasses import dataclass
from typing import NamedTuple, Optional

ROWS = 32
CHANNELS = 256
SAMPLES_PER_VIEW = ROWS * CHANNELS
COEFS_PER_CHANNEL = 12
DEPTH = 9
LATENCY_BOUND = 14

STATUS_VIEW_LENGTH = 0x2
STATUS_TAG_ORDER = 0x4
STATUS_ENERGY_ORDER = 0x8

PAD = "pad"


def read_n_directions(package_path):
    with open(package_path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+N_DIRECTIONS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no N_DIRECTIONS in {package_path}")
    n_directions = int(match.group(1))
    if n_directions % 2 == 0 or not 7 <= n_directions <= 11:
        raise ValueError(f"N_DIRECTIONS {n_directions} is not odd within 7 to 11")
    return n_directions


class Sample(NamedTuple):
    valid: int = 0
    view_start: int = 0
    row_start: int = 0
    energy: int = 0
    data: int = 0

    def word(self):
        return (self.valid << 19) | (self.view_start << 18) | (self.row_start << 17) \
            | (self.energy << 16) | (self.data & 0xFFFF)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 19) & 1, (word >> 18) & 1, (word >> 17) & 1, (word >> 16) & 1, word & 0xFFFF)


IDLE = Sample()


@dataclass(frozen=True)
class Config:
    penalty: int = 0x10
    threshold: int = 0x0100
    slope: int = 0x40
    margin: Optional[int] = None  # set only for the ECO revision

    @classmethod
    def from_registers(cls, track, motion, eco=False):
        return cls(penalty=track & 0xFF,
                   threshold=motion & 0xFFFF,
                   slope=(motion >> 16) & 0xFF,
                   margin=(track >> 8) & 0xFF if eco else None)


class Result(NamedTuple):
    edge: int           # output register takes the result here
    view_start: int
    row_start: int
    data: int
    last_capture: int   # capture edge of live row min(r + HALF, 31)
    centre: int
    view: int           # view of the result within its scan
    channel: int
    row: int
    previous: int
    direction: int
    costs: tuple
    factor: int

    @property
    def latency(self):
        return self.edge - self.last_capture

    @property
    def fields(self):
        def signed(value):
            return value - 0x10000 if value & 0x8000 else value
        return {"iodine": signed(self.data >> 48),
                "water": signed((self.data >> 32) & 0xFFFF),
                "high": (self.data >> 16) & 0xFFFF,
                "low": self.data & 0xFFFF}

    def word(self):
        return (self.edge << 68) | (self.view_start << 65) | (self.row_start << 64) | self.data


class Outcome(NamedTuple):
    results: list
    status: int
    view_count: int
    edges: int


# DATAPATH

def clamp_row(row):
    return 0 if row < 0 else ROWS - 1 if row >= ROWS else row


def directions(previous_rows, next_rows, row, half):
    costs = []
    candidates = []
    for offset in range(-half, half + 1):
        a = previous_rows[clamp_row(row + offset)]
        b = next_rows[clamp_row(row - offset)]
        costs.append(abs(a - b))
        candidates.append((a + b + 1) >> 1)
    return costs, candidates


def decide(costs, previous, penalty, half, margin=None):
    options = [q for q in (previous - 1, previous, previous + 1) if 0 <= q < len(costs)]

    def score(q):
        return costs[q] if q == previous else costs[q] + penalty

    if margin is None:
        return min(options, key=lambda q: (score(q), q))

    # ECO revision: the penalised minimum still decides, then a neighbour must also clear the margin
    winner = min(options, key=lambda q: (score(q), abs(q - half), q))
    if winner != previous and not costs[winner] + margin < costs[previous]:
        return previous
    return winner


def blend_factor(motion, threshold, slope):
    excess = motion - threshold if motion > threshold else 0
    return min(16, (excess * slope) >> 12)


def blend(candidate, average, factor):
    return (candidate * (16 - factor) + average * factor + 8) >> 4


def basis(coefficients, low, high, products):
    c0, c1, c2, c3, c4, c5 = coefficients
    pll, plh, phh = products
    total = (c0 << 14) + c1 * low + c2 * high + 4 * (c3 * pll + c4 * plh + c5 * phh)
    assert -(1 << 35) <= total < (1 << 35)
    return max(-32768, min(32767, (total + 8192) >> 14))


def decompose(coefficients, low, high):
    products = ((low * low) >> 16, (low * high) >> 16, (high * high) >> 16)
    water = basis(coefficients[0:6], low, high, products)
    iodine = basis(coefficients[6:12], low, high, products)
    return water, iodine


def pack(water, iodine, high, low):
    return ((iodine & 0xFFFF) << 48) | ((water & 0xFFFF) << 32) | (high << 16) | low


# SCAN

class _Scan:
    def __init__(self):
        self.views = []
        self.captures = []
        self.energies = []

    def open_view(self, energy):
        self.views.append([0] * SAMPLES_PER_VIEW)
        self.captures.append([None] * SAMPLES_PER_VIEW)
        self.energies.append(energy)


def run(samples, config, coefficients, n_directions, depth=DEPTH, tail=None):
    half = (n_directions - 1) // 2
    width = 2 * half + 1
    if tail is None:
        tail = width + depth + 4

    slots = [None] * width
    scan = _Scan()
    waiting = True
    position = 0
    status = 0
    view_count = 0
    decision = half
    results = []

    total = len(samples) + tail
    for edge in range(total):
        sample = samples[edge] if edge < len(samples) else IDLE

        # INGRESS
        capture = False
        restart = 0
        if sample.valid:
            if sample.view_start and not sample.row_start:
                restart = STATUS_TAG_ORDER
            elif waiting:
                capture = bool(sample.view_start)
            elif position < SAMPLES_PER_VIEW:
                if sample.view_start:
                    restart, capture = STATUS_VIEW_LENGTH, True
                elif sample.row_start != (position % ROWS == 0):
                    restart = STATUS_TAG_ORDER
                else:
                    capture = True
            elif not sample.view_start:
                restart = STATUS_VIEW_LENGTH
            elif sample.energy == scan.energies[-1]:
                restart, capture = STATUS_ENERGY_ORDER, True
            else:
                capture = True

        if restart:
            status |= restart
            slots = [None] * width
            scan = _Scan()
            waiting = True
            view_count = 0

        token = None
        if capture:
            if sample.view_start:
                scan.open_view(sample.energy)
                waiting = False
                position = 0
                view_count = min(view_count + 1, 0xFFFF)
            view = len(scan.views) - 1
            scan.views[view][position] = sample.data
            scan.captures[view][position] = edge
            token = (view, position // ROWS, position % ROWS)
            position += 1

        # WINDOW
        moved = False
        if restart:
            if token is not None:
                slots[0] = token
        elif token is not None:
            slots = [token] + slots[:-1]
            moved = True
        else:
            pending = next((slot for slot in slots[:half]
                            if isinstance(slot, tuple) and slot[2] == ROWS - 1), None)
            if pending is not None:
                newer = 0
                while isinstance(slots[newer], tuple) and slots[newer][:2] != pending[:2]:
                    newer += 1
                slots = slots[:newer] + [PAD] + slots[newer:-1]
                moved = True

        # CENTRE EVENT
        centre = slots[half]
        if not moved or not isinstance(centre, tuple):
            continue
        view, channel, row = centre
        if row == 0:
            decision = half
        if view < 2:
            continue

        base = channel * ROWS
        previous_rows = scan.views[view - 2][base:base + ROWS]
        next_rows = scan.views[view][base:base + ROWS]
        measured = scan.views[view - 1][base + row]

        costs, candidates = directions(previous_rows, next_rows, row, half)
        previous = decision
        decision = decide(costs, previous, config.penalty, half, config.margin)

        a, b = previous_rows[row], next_rows[row]
        factor = blend_factor(abs(a - b), config.threshold, config.slope)
        estimate = blend(candidates[decision], (a + b + 1) >> 1, factor)

        if scan.energies[view - 1]:
            low, high = estimate, measured
        else:
            low, high = measured, estimate
        water, iodine = decompose(coefficients[channel], low, high)

        last_capture = scan.captures[view][base + min(row + half, ROWS - 1)]
        assert last_capture is not None and last_capture <= edge
        results.append(Result(edge=edge + depth,
                              view_start=int(channel == 0 and row == 0),
                              row_start=int(row == 0),
                              data=pack(water, iodine, high, low),
                              last_capture=last_capture,
                              centre=edge,
                              view=view - 1,
                              channel=channel,
                              row=row,
                              previous=previous,
                              direction=decision,
                              costs=tuple(costs),
                              factor=factor))

    return Outcome(results=results, status=status, view_count=view_count, edges=total)
