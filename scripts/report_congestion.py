import re
import sys
from collections import defaultdict

import odb


def regions(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    columns = sorted({(box.xMin(), box.xMax()) for box in macros})
    rows = sorted({(box.yMin(), box.yMax()) for box in macros})
    found = [("macros", [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in macros])]
    found.append(("west strip", [(core.xMin(), core.yMin(), columns[0][0], core.yMax())]))
    found.append(("column gaps", [(left[1], core.yMin(), right[0], core.yMax()) for left, right in zip(columns, columns[1:])]))
    # Horizontal openings between stacked macro rows: the channels and the band.
    openings = []
    edges = [core.yMin()] + [y for row in rows for y in row] + [core.yMax()]
    for low, high in zip(edges[::2], edges[1::2]):
        if high > low:
            openings.append((low, high))
    names = {0: "south channel", len(openings) - 1: "north channel"}
    widest = max(range(len(openings)), key=lambda index: openings[index][1] - openings[index][0])
    for index, (low, high) in enumerate(openings):
        name = "band" if index == widest else names.get(index, f"opening {index}")
        found.append((name, [(core.xMin(), low, core.xMax(), high)]))
    return found, dbu


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -no_splash -exit scripts/report_congestion.py DATABASE CONGESTION_REPORT")
    database, report = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    found, dbu = regions(db.getChip().getBlock())
    totals = defaultdict(lambda: [0, 0, 0])
    for text in open(report).read().split("violation type:")[1:]:
        kind = text.split("\n", 1)[0].strip()
        numbers = re.search(r"overflow:(\d+)", text)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
        if not numbers or not box:
            continue
        x = (float(box[1]) + float(box[3])) / 2 * dbu
        y = (float(box[2]) + float(box[4])) / 2 * dbu
        name = next((name for name, boxes in found if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)), "elsewhere")
        entry = totals[name]
        entry[0] += 1
        entry[1] += int(numbers[1])
        entry[2] += "Horizontal" in kind
    print(f"{'region':16} {'gcells':>7} {'overflow':>9} {'horizontal':>11}")
    for name in [name for name, _ in found] + ["elsewhere"]:
        if name in totals:
            cells, overflow, horizontal = totals[name]
            print(f"{name:16} {cells:7d} {overflow:9d} {horizontal:11d}")
    print(f"{'total':16} {sum(v[0] for v in totals.values()):7d} {sum(v[1] for v in totals.values()):9d}")


if __name__ == "__main__":
    main()
