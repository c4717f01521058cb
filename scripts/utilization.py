import argparse
import contextlib
import io
import os
import sys

import odb

sys.dont_write_bytecode = True  # keeps __pycache__ out of scripts/
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

EXCLUDED = {
    "CORE_SPACER": "fill and decap",
    "CORE_WELLTAP": "tap",
    "CORE_ANTENNACELL": "antenna diode",
    "ENDCAP": "end cap",
}


class Failure(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no block")
    return db.getChip().getBlock()


def excluded_kind(master):
    kind = master.getType()
    if master.isFiller():
        return EXCLUDED["CORE_SPACER"]
    return next((name for prefix, name in EXCLUDED.items() if kind.startswith(prefix)), None)


def free_area(block, settings):
    """Core less the macro footprints and the keep-outs that check_floorplan.py derives
    from the flow's settings, which must all be hard placement blockages in the database."""
    report = floorplan.Report(5)
    with contextlib.redirect_stdout(io.StringIO()) as printed:
        slots = floorplan.macro_slots(block, report)
        if not report.failed:
            bbox = {slot: floorplan.box_of(inst.getBBox()) for slot, inst in slots.items()}
            boxes = floorplan.keepouts(bbox, settings, block.getDbUnitsPerMicron())
            floorplan.check_keepouts(block, boxes, report)
    if report.failed:
        raise Failure("macros or keep-outs do not match the floorplan:\n" + printed.getvalue().rstrip())
    core = floorplan.box_of(block.getCoreArea())
    taken = [floorplan.overlap(box, core) for box in list(bbox.values()) + boxes]
    return floorplan.area(core) - floorplan.union_area([box for box in taken if floorplan.area(box)])


def cells(block):
    unplaced = [inst.getName() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.isPlaced()]
    if unplaced:
        raise Failure(f"{len(unplaced)} cells are not placed, for example {unplaced[0]}")
    return [inst for inst in floorplan.std_cells(block) if excluded_kind(inst.getMaster()) is None]


def cell_area(instances):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances)


def measure(database, start, settings):
    """Utilization at the start, by check_floorplan.py's rule (every buffer of the placed
    database came after synthesis and scan), and on the given database with all its cells."""
    figures = {}
    for stage, path in (("start", start), ("final", database)):
        block = load(path)
        free = free_area(block, settings)
        counted = cells(block)
        if stage == "start":
            counted = [inst for inst in counted if not inst.getMaster().getName().startswith("sg13g2_buf_")]
        dropped = {}
        for inst in block.getInsts():
            kind = excluded_kind(inst.getMaster())
            if kind:
                dropped[kind] = dropped.get(kind, 0) + 1
        used = cell_area(counted)
        square_mm = (block.getDbUnitsPerMicron() * 1000) ** 2
        figures[stage] = {
            "database": path,
            "cells": len(counted),
            "cell_mm2": used / square_mm,
            "free_mm2": free / square_mm,
            "percent": 100.0 * used / free,
            "excluded": dropped,
        }
    return figures


def lines(figures):
    found = []
    for stage, label in (("start", "at the start, buffers left out"), ("final", "final, every cell")):
        figure = figures[stage]
        found.append(f"{label:32} {figure['percent']:5.1f}%  {figure['cell_mm2']:.4f} mm2 of {figure['cells']} cells "
                     f"in {figure['free_mm2']:.4f} mm2 ({os.path.basename(figure['database'])})")
    dropped = figures["final"]["excluded"]
    listed = ", ".join(f"{count} {kind}" for kind, count in sorted(dropped.items())) or "none present"
    found.append(f"left out of the cell area: fill and decap (CORE SPACER), tap, end cap and antenna diode cells; "
                 f"the final database has {listed}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell utilization of the core less macros and keep-outs.",
        epilog="openroad -python -no_splash -exit scripts/utilization.py DATABASE [--start 3_place.odb]")
    parser.add_argument("database")
    parser.add_argument("--start", help="placed database for the starting figure, by default 3_place.odb beside DATABASE")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    start = args.start or os.path.join(os.path.dirname(os.path.abspath(args.database)), "3_place.odb")
    try:
        settings = floorplan.read_settings(args.config)
        for line in lines(measure(args.database, start, settings)):
            print(line)
    except Exception as problem:
        print(f"FAIL utilization: {type(problem).__name__}: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
