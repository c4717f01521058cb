import argparse
import sys

import odb


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_cells(block):
    """Every cell that drives a clock net, with its master, place and orientation."""
    cells = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        driver = driver_of(net)
        if driver is not None:
            inst = driver.getInst()
            cells[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    return cells


def clock_pin_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK":
            return iterm.getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description="New registers of an ECO on the clock leaves of its base")
    parser.add_argument("base", help="the base's final database")
    parser.add_argument("revision", help="the ECO's final database")
    parser.add_argument("--listed", type=int, default=10, help="problems printed")
    args = parser.parse_args()

    base_db, base = read_block(args.base)
    revision_db, revision = read_block(args.revision)
    problems = []

    # CLOCK CELLS
    before = clock_cells(base)
    after = clock_cells(revision)
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            problems.append(f"clock cell {name}: {before.get(name, 'absent')} in the base, "
                            f"{after.get(name, 'absent')} in the revision")

    # REGISTERS
    added = 0
    for inst in revision.getInsts():
        if not inst.getMaster().isSequential():
            continue
        net = clock_pin_net(inst)
        name = inst.getName()
        if net is None:
            problems.append(f"register {name} has no clock")
            continue
        old = base.findInst(name)
        if old is not None:
            old_net = clock_pin_net(old)
            if old_net is None or old_net.getName() != net.getName():
                problems.append(f"register {name} moved from clock net "
                                f"{old_net.getName() if old_net else 'none'} to {net.getName()}")
            continue
        added += 1
        leaf = base.findNet(net.getName())
        new_driver = driver_of(net)
        old_driver = driver_of(leaf) if leaf is not None else None
        if leaf is None or leaf.getSigType() != "CLOCK":
            problems.append(f"new register {name} is on {net.getName()}, which is no clock net of the base")
        elif new_driver is None or old_driver is None or \
                (new_driver.getInst().getName(), new_driver.getMTerm().getName()) != \
                (old_driver.getInst().getName(), old_driver.getMTerm().getName()):
            problems.append(f"new register {name} is on {net.getName()}, whose driver differs from the base's")

    for problem in problems[:args.listed]:
        print(problem)
    if len(problems) > args.listed:
        print(f"... and {len(problems) - args.listed} more")
    if added == 0:
        problems.append("the revision adds no register")
        print("the revision adds no register, so nothing was checked")
    print(f"eco_freeze: {len(before)} clock cells, {added} new registers, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
