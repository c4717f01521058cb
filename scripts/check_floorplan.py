import argparse
import re
import sys

import odb

ROWS = {0: "N1", 1: "N2", 2: "S2", 3: "S1"}
ORIENTATION = {"N1": "MX", "N2": "R0", "coef": "MX", "S2": "R0", "S1": "MX"}
VIEW_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COEF_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
PIN_GROUPS = [
    ("detector", "west", ["clk", "rst_n", "det_*"]),
    ("apb", "north", ["pclk", "presetn", "apb_*", r"scan_in\[8\]", r"scan_out\[8\]"]),
    ("test", "west", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("result", "east", ["res_*"]),
]
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^#$]*?)\s*(#.*)?$", line)
        if found and found[2]:
            settings[found[1]] = found[2]
    return settings


class Report:
    def __init__(self, listed):
        self.failed = 0
        self.listed = listed

    def check(self, name, problems, summary=""):
        problems = list(problems)
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:self.listed]:
                print(f"  {problem}")
        else:
            print(f"PASS {name}{': ' + summary if summary else ''}")


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def union_area(boxes):
    """Area of a union of rectangles, by sweeping the distinct x intervals."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) or
               re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def macro_slots(block, report):
    slots, problems = {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        ring = re.search(r"u_ring_b(\d+)_g(\d+)\W", name)
        coef = re.search(r"u_coef(\d+)\W", name)
        if master.getName() == VIEW_MASTER and ring:
            slot = (ROWS[int(ring[2])], int(ring[1]))
        elif master.getName() == COEF_MASTER and coef:
            slot = ("coef", int(coef[1]))
        else:
            problems.append(f"{name} has no slot")
            continue
        if slot in slots:
            problems.append(f"{name} and {slots[slot].getName()} share {slot}")
        slots[slot] = inst
    if len(slots) != 15:
        problems.append(f"{len(slots)} macros in slots, 15 expected")
    report.check("macro slots", problems, "12 view macros in N1, N2, S2, S1 and 3 coefficient macros")
    return slots


def check_rows(block, settings, slots, report, dbu):
    core = box_of(block.getCoreArea())
    row_height = block.getRows()[0].getSite().getHeight()
    site_width = block.getRows()[0].getSite().getWidth()
    problems = []
    for (row, column), inst in sorted(slots.items()):
        if inst.getOrient() != ORIENTATION[row]:
            problems.append(f"{inst.getName()} in {row} is {inst.getOrient()}, not {ORIENTATION[row]}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    report.check("macro orientation", problems, "N1 MX, N2 R0, coefficients MX, S2 R0, S1 MX")

    def um(value):
        return value / dbu

    def near(found, wanted, step):
        return wanted - 1e-3 <= um(found) <= wanted + um(step) + 1e-3

    problems = []
    bbox = {slot: box_of(inst.getBBox()) for slot, inst in slots.items()}
    for column in range(3):
        stack = [bbox.get((row, column)) for row in ("S1", "S2", "coef", "N2", "N1")]
        if None in stack:
            problems.append(f"column {column} is incomplete")
            continue
        s1, s2, coef, n2, n1 = stack
        if len({box[0] for box in stack}) != 1:
            problems.append(f"column {column} is not aligned")
        if s1[1] != core[1]:
            problems.append(f"S1 of column {column} is off the south core edge")
        if s2[3] != coef[1] or n2[3] != n1[1]:
            problems.append(f"column {column} has a stack that is not back to back")
        for name, found, wanted in (("south channel", s2[1] - s1[3], float(settings["VID_SOUTH_CHANNEL"])),
                                    ("band", n2[1] - coef[3], float(settings["VID_BAND"])),
                                    ("north channel", core[3] - n1[3], float(settings["VID_NORTH_CHANNEL"]))):
            if not near(found, wanted, row_height):
                problems.append(f"{name} of column {column} is {um(found):.2f} um, planned {wanted}")
    columns = [bbox.get(("N1", column)) for column in range(3)]
    if None not in columns:
        if not near(columns[0][0] - core[0], float(settings["VID_WEST_STRIP"]), site_width):
            problems.append(f"west strip is {um(columns[0][0] - core[0]):.2f} um")
        for left, right in zip(columns, columns[1:]):
            if not near(right[0] - left[2], float(settings["VID_COLUMN_GAP"]), site_width):
                problems.append(f"column gap is {um(right[0] - left[2]):.2f} um")
        east = float(settings.get("VID_EAST_STRIP", 0))
        if not near(core[2] - columns[2][2], east, site_width):
            problems.append(f"east strip is {um(core[2] - columns[2][2]):.2f} um, planned {east}")
    die = box_of(block.getDieArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if not 1.8 <= ratio <= 2.2:
        problems.append(f"outline is {ratio:.2f}:1")
    report.check("macro rows", problems, f"outline {um(die[2]):.2f} x {um(die[3]):.2f} um, {ratio:.2f}:1")
    return bbox


def keepouts(bbox, settings, dbu):
    pin, side = (round(float(settings[key]) * dbu) for key in ("VID_HALO_PINS", "VID_HALO_SIDES"))
    boxes = []
    for (row, _), box in bbox.items():
        if ORIENTATION[row] == "MX":
            boxes.append((box[0] - side, box[3], box[2] + side, box[3] + pin))
        else:
            boxes.append((box[0] - side, box[1] - pin, box[2] + side, box[1]))
        boxes.append((box[0] - side, box[1], box[0], box[3]))
        boxes.append((box[2], box[1], box[2] + side, box[3]))
    return boxes


def check_keepouts(block, boxes, report):
    hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    core = box_of(block.getCoreArea())
    problems = []
    for box in boxes:
        inside = overlap(box, core)
        if area(inside) and union_area([overlap(inside, other) for other in hard if area(overlap(inside, other))]) < area(inside):
            problems.append(f"keep-out {inside} is not blocked")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_of(inst.getBBox())
        if any(area(overlap(cell, box)) for box in boxes):
            problems.append(f"{inst.getName()} stands in a keep-out")
    report.check("macro keep-outs", problems, f"{len(boxes)} keep-out boxes blocked and free of cells")


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isFiller():
            continue
        yield inst


def check_density(block, bbox, boxes, settings, report, target, tolerance, band_limit):
    """Utilization at the start counts the cells after scan insertion: with the synthesis
    buffers removed at the floorplan, every buffer in the database was added later."""
    core = box_of(block.getCoreArea())
    cells = list(std_cells(block))
    taken = [overlap(box, core) for box in list(bbox.values()) + boxes]
    free = area(core) - union_area([box for box in taken if area(box)])
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    start_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                     if not inst.getMaster().getName().startswith("sg13g2_buf_"))
    utilization, placed = 100.0 * start_area / free, 100.0 * placed_area / free
    print(f"utilization {utilization:.1f}% at the start, {placed:.1f}% placed ({start_area / 1e12:.4f} and "
          f"{placed_area / 1e12:.4f} mm2 of cells in {free / 1e12:.4f} mm2 of core less macros and keep-outs)")
    problems = [f"{utilization:.1f}% at the start"] if abs(utilization - target) > tolerance else []
    if settings.get("REMOVE_ABC_BUFFERS") != "1":
        problems.append("REMOVE_ABC_BUFFERS is not 1, so buffers cannot tell the start from repair")
    report.check("utilization", problems, f"{utilization:.1f}% at the start, within {tolerance:g} points of {target:g}%")

    bottom = max(bbox[("coef", column)][3] for column in range(3))
    top = min(bbox[("N2", column)][1] for column in range(3))
    band = (core[0], bottom, core[2], top)
    blocked = [overlap(band, box) for box in taken]
    band_free = area(band) - union_area([box for box in blocked if area(box)])
    inside = sum(area(overlap(box_of(inst.getBBox()), band)) for inst in cells)
    density = 100.0 * inside / band_free
    print(f"band density {density:.1f}% ({inside / 1e12:.4f} mm2 of cells in {band_free / 1e12:.4f} mm2 of band, "
          f"limit {band_limit:g}%)")
    report.check("band density", [f"{density:.1f}%"] if density > band_limit else [], f"{density:.1f}% at most {band_limit:g}%")


def check_pins(block, bbox, report):
    die = box_of(block.getDieArea())
    bottom = max(box[3] for (row, _), box in bbox.items() if row == "coef")
    top = min(box[1] for (row, _), box in bbox.items() if row == "N2")
    problems, found = [], {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [(box_of(shape), shape.getTechLayer().getName()) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            problems += [f"{name} has a pin on {layer}" for _, layer in boxes if layer != SUPPLY_LAYER]
            continue
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        group = next((group for group, _, patterns in PIN_GROUPS if matches(name, patterns)), None)
        if group is None:
            problems.append(f"{name} belongs to no pin group")
            continue
        edge = dict((group, edge) for group, edge, _ in PIN_GROUPS)[group]
        box, layer = boxes[0]
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} is on {layer}")
        sides = {"west": box[0] <= die[0], "east": box[2] >= die[2], "north": box[3] >= die[3]}
        if not sides[edge]:
            problems.append(f"{name} is not on the {edge} edge")
        middle = (box[1] + box[3]) // 2
        if group in ("detector", "result") and not bottom <= middle <= top:
            problems.append(f"{name} is outside the band")
        found.setdefault(group, []).append(middle)
    if found.get("test") and found.get("detector") and max(found["test"]) >= min(found["detector"]):
        problems.append("test ports reach up among the detector pins")
    report.check("pin sides", problems, ", ".join(f"{group} {len(found.get(group, []))}" for group, _, _ in PIN_GROUPS))


def check_layers(block, tech, settings, report):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechVia().getTopLayer().getName()] if box.isVia() and box.getTechVia() else []
                layers += [] if box.isVia() else [box.getTechLayer().getName()]
                problems += [f"{net.getName()} has a supply shape on {CHIP_LAYER}" for layer in layers if layer == CHIP_LAYER]
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes, shape = odb.dbWireShapeItr(), odb.dbShape()
        shapes.begin(wire)
        while shapes.next(shape):
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
    for fill in block.getFills():
        if fill.getTechLayer().getName() == CHIP_LAYER:
            problems.append(f"fill on {CHIP_LAYER}")
            break
    report.check("routing layers", problems, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, nothing on {CHIP_LAYER}")


def pass_through(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_root(iterm):
    """The port at the root of a clock pin's tree, through buffers and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        pin = "CLK" if "gcp" in inst.getMaster().getName() else "A"
        iterm = inst.findITerm(pin)
        if iterm is None:
            return None
    return None


def scan_loads(net, seen):
    """Scan inputs and ports behind a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or (iterm.getInst().getName(), iterm.getMTerm().getName()) in seen:
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif pass_through(inst) and output_net(inst) is not None:
            seen.add((inst.getName(), iterm.getMTerm().getName()))
            found += scan_loads(output_net(inst), seen)
    found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    return found


def check_scan(block, settings, report):
    chains = int(settings.get("VID_SCAN_CHAINS", 0))
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and "gcp" not in inst.getMaster().getName()]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    report.check("scan flops", plain, f"all {len(flops)} registers are scan flops")

    tops = sorted({inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock()})

    def zone(inst):
        return sum(1 for top in tops if inst.getLocation()[1] >= top)

    problems, on_chain, crossings = [], {}, 0
    enables, pending = set(), [block.findBTerm("scan_en").getNet()]
    while pending:
        net = pending.pop()
        enables.add(net.getName())
        pending += [output_net(iterm.getInst()) for iterm in net.getITerms()
                    if iterm.isInputSignal() and pass_through(iterm.getInst()) and output_net(iterm.getInst()) is not None]
    if chains != 9:
        problems.append(f"VID_SCAN_CHAINS is {chains}, 9 planned")
    for index in range(chains):
        clock = "clk" if index < chains - 1 else "pclk"
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            problems.append(f"scan_in[{index}] is missing")
            continue
        loads, length, last = scan_loads(port.getNet(), set()), 0, None
        while True:
            if len(loads) != 1:
                problems.append(f"chain {index} forks or breaks after {length} registers: {loads[:3]}")
                break
            load = loads[0]
            if isinstance(load, str):
                if load != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {load}")
                break
            if load.getName() in on_chain:
                problems.append(f"{load.getName()} is on chains {on_chain[load.getName()]} and {index}")
                break
            on_chain[load.getName()] = index
            length += 1
            if last is not None and zone(load) != zone(last):
                crossings += 1
                if zone(load) < zone(last):
                    problems.append(f"chain {index} turns back across a macro stack at {load.getName()}")
            last = load
            root = clock_root(load.findITerm("CLK"))
            if root != clock:
                problems.append(f"{load.getName()} on chain {index} is clocked from {root}")
            if load.findITerm("SCE").getNet() is None or load.findITerm("SCE").getNet().getName() not in enables:
                problems.append(f"{load.getName()} has its SCE off scan_en")
            loads = scan_loads(load.findITerm("Q").getNet(), set()) if load.findITerm("Q").getNet() else []
        if last is not None and "first_stage" in last.getName():
            problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        print(f"chain {index} ({clock}): {length} registers")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    problems += [f"{name} is on no chain" for name in missing]
    report.check("scan chains", problems, f"{chains} chains hold all {len(on_chain)} registers, one clock each, "
                 f"{crossings} links across a macro stack")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed database and the flow's settings to the floorplan and scan targets.",
        epilog="Run it in OpenROAD's Python from the project's root: openroad -python -no_splash -exit "
               "scripts/check_floorplan.py DATABASE")
    parser.add_argument("database")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--utilization", type=float, default=52.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="points allowed on either side of the target")
    parser.add_argument("--band", type=float, default=65.0, help="highest band density in percent")
    parser.add_argument("--listed", type=int, default=5, help="problems printed for each failed check")
    parser.add_argument("--only", choices=["scan"],
                        help="only the scan rules, for the ECO revision, whose floorplan is the base's")
    parser.add_argument("--cut", metavar="REGISTER",
                        help="disconnect this register's scan input in memory (the database is not written), "
                             "which must fail")
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    report = Report(args.listed)

    if args.cut is not None:
        register = block.findInst(args.cut)
        if register is None or register.findITerm("SCD") is None or register.findITerm("SCD").getNet() is None:
            sys.exit(f"{args.cut} is not a register with a connected scan input")
        register.findITerm("SCD").disconnect()
        print(f"the scan input of {args.cut} is disconnected in memory")
    if args.only == "scan":
        check_scan(block, settings, report)
        print(f"{report.failed} checks failed" if report.failed else "all scan checks pass")
        sys.exit(1 if report.failed else 0)
    slots = macro_slots(block, report)
    if report.failed:
        sys.exit(1)
    bbox = check_rows(block, settings, slots, report, dbu)
    boxes = keepouts(bbox, settings, dbu)
    check_keepouts(block, boxes, report)
    check_density(block, bbox, boxes, settings, report, args.utilization, args.tolerance, args.band)
    check_pins(block, bbox, report)
    check_layers(block, db.getTech(), settings, report)
    check_scan(block, settings, report)

    print(f"{report.failed} checks failed" if report.failed else "all floorplan and scan checks pass")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
