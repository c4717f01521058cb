import argparse
import os
import re
import sys

import odb

sys.dont_write_bytecode = True  # keeps __pycache__ out of scripts/
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

EDGES = ("west", "north", "east", "south")
SUPPLY_LAYER = "TopMetal1"


def edge_of(box, die):
    touching = [edge for edge, found in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                         ("north", box.yMax() >= die.yMax()), ("south", box.yMin() <= die.yMin()))
                if found]
    return touching[0] if len(touching) == 1 else None


def bit_range(bits):
    """[7:0] for a whole range of bits, the bits themselves otherwise."""
    if bits == [None]:
        return ""
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return "[" + ",".join(str(bit) for bit in bits) + "]"


def signal_pins(block, problems):
    """One entry a placed signal port: name, group, edge, layer, centre along the edge and shape, in um."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            problems.append(f"{name} has {len(boxes)} pin shapes, one expected")
            continue
        box = boxes[0]
        edge = edge_of(box, die)
        group = next((group for group, _, patterns in floorplan.PIN_GROUPS if floorplan.matches(name, patterns)), None)
        if edge is None:
            problems.append(f"{name} is not on exactly one edge of the outline")
            continue
        if group is None:
            problems.append(f"{name} belongs to no pin group")
            continue
        along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
        pins.append({"name": name, "group": group, "edge": edge, "layer": box.getTechLayer().getName(),
                     "along": along / dbu, "shape": ((box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu)})
    return pins


def port_names(pins):
    """Port names of some pins, a bus as one name with its bits."""
    buses = {}
    for pin in pins:
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (found[1], int(found[2])) if found else (pin["name"], None)
        buses.setdefault(base, []).append(bit)
    return ", ".join(f"``{base}{bit_range(bits)}``" for base, bits in buses.items())


def reading_order(pins):
    """West, north, east, and on each edge as a drawing reads: north to south, west to east."""
    edge = pins[0]["edge"]
    along = [pin["along"] for pin in pins]
    return (EDGES.index(edge), -max(along) if edge in ("west", "east") else min(along))


def print_table(title, rows):
    print(f"\n{title}\n\n.. list-table::\n   :header-rows: 1\n")
    print("   * - Group\n     - Ports\n     - Edge\n     - Layer\n     - From (um)\n     - To (um)\n     - Count")
    for pins in rows:
        along = [pin["along"] for pin in pins]
        layers = ", ".join(sorted({pin["layer"] for pin in pins}))
        groups = ", ".join(sorted({pin["group"] for pin in pins}))
        print(f"   * - {groups}\n     - {port_names(pins)}\n     - {pins[0]['edge']}\n     - {layers}\n"
              f"     - {min(along):.2f}\n     - {max(along):.2f}\n     - {len(pins)}")


def main():
    parser = argparse.ArgumentParser(
        description="Lists the outline, the signal pins by group and the supply pins of a placed database.",
        epilog="Run it in OpenROAD's Python from the project's root: openroad -python -no_splash -exit "
               "scripts/pin_groups.py DATABASE")
    parser.add_argument("database")
    parser.add_argument("--ports", action="store_true", help="also list every port or bus on its own row")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        sys.exit(f"FAIL {args.database} is not a file")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL {args.database} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    problems = []

    # OUTLINE
    die, core = block.getDieArea(), block.getCoreArea()
    print(f"database {args.database}")
    for label, box in (("outline", die), ("core", core)):
        print(f"{label:8s} " + " ".join(f"{value / dbu:.2f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    # PIN GROUPS
    # Positions run along the edge from the south-west corner, y on the west and east edges and x on the
    # north. Ports are named in the order of their first pin from that corner.
    pins = signal_pins(block, problems)
    rows = []
    for group, _, _ in floorplan.PIN_GROUPS:
        for edge in EDGES:
            members = sorted((pin for pin in pins if pin["group"] == group and pin["edge"] == edge),
                             key=lambda pin: pin["along"])
            if members:
                rows.append(members)
    rows.sort(key=reading_order)
    print_table("pin groups", rows)

    if args.ports:
        ports = {}
        for pin in pins:
            ports.setdefault((pin["edge"], re.sub(r"\[\d+\]$", "", pin["name"])), []).append(pin)
        port_rows = sorted(ports.values(), key=reading_order)
        print_table("ports", port_rows)

    print()
    for edge in EDGES:
        members = sorted(pin["along"] for pin in pins if pin["edge"] == edge)
        if not members:
            continue
        shapes = sorted({pin["shape"] for pin in pins if pin["edge"] == edge})
        spacing = min((high - low for low, high in zip(members, members[1:])), default=0.0)
        print(f"{edge}: {len(members)} pins, shapes " + ", ".join(f"{width:.2f} x {height:.2f}" for width, height in shapes)
              + f" um, closest centres {spacing:.2f} um apart")

    # SUPPLY PINS
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        boxes = sorted((box for pin in bterm.getBPins() for box in pin.getBoxes()), key=lambda box: box.xMin()) if bterm else []
        if not boxes:
            problems.append(f"{name} has no pin shape")
            continue
        problems += [f"{name} has a pin on {box.getTechLayer().getName()}" for box in boxes
                     if box.getTechLayer().getName() != SUPPLY_LAYER]
        lefts = [box.xMin() / dbu for box in boxes]
        pitches = sorted({round(right - left, 2) for left, right in zip(lefts, lefts[1:])})
        widths = sorted({round((box.xMax() - box.xMin()) / dbu, 2) for box in boxes})
        print(f"{name}: {len(boxes)} straps on {SUPPLY_LAYER}, width {widths} um, x {lefts[0]:.2f} to {lefts[-1]:.2f} "
              f"at pitch {pitches} um, y {min(box.yMin() for box in boxes) / dbu:.2f} to "
              f"{max(box.yMax() for box in boxes) / dbu:.2f}")

    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
