# TRIAL e6, NOT RUN BY THE FLOW: THE ECO'S NEW REGISTERS PLACED IN THEIR CHAINS BY ZONE
# Reads the ECO revision's final database and its base, takes the chain order of both, and
# places each new register again in its clock's chains by cheapest insertion: at the link
# whose two ends leave it in zone order (the zone is the number of macro tops below a
# register, as in scripts/check_floorplan.py) and add the least wire (Manhattan, between the
# registers' origins). Nothing is written: it prints, for the ECO's own order and for the new
# one, the links that turn back and the wire the new registers add. It ran at commit 4e5024b
# on release 1.5's databases; eco.tcl (SCAN CHAINS) now joins the new registers this way.
#
#   openroad -python -no_splash -exit flow/shandur_vid/trials/eco_chain_order.py BASE.odb ECO.odb
import sys

import odb

PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def scan_loads(net, seen):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or (iterm.getInst().getName(), iterm.getMTerm().getName()) in seen:
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(inst)
        elif inst.getMaster().getName().startswith(PASS_THROUGH) and output_net(inst) is not None:
            seen.add((inst.getName(), iterm.getMTerm().getName()))
            found += scan_loads(output_net(inst), seen)
    return found


def chains(block):
    result = []
    for index in range(9):
        order, loads = [], scan_loads(block.findBTerm(f"scan_in[{index}]").getNet(), set())
        while len(loads) == 1:
            order.append(loads[0].getName())
            loads = scan_loads(loads[0].findITerm("Q").getNet(), set())
        result.append(order)
    return result


def main():
    base, eco = read(sys.argv[1]), read(sys.argv[2])
    tops = sorted({inst.getBBox().yMax() for inst in eco.getInsts() if inst.getMaster().isBlock()})
    place = {inst.getName(): inst.getLocation() for inst in eco.getInsts()}

    def zone(name):
        return sum(1 for top in tops if place[name][1] >= top)

    def length(a, b):
        return (abs(place[a][0] - place[b][0]) + abs(place[a][1] - place[b][1])) / 1000.0

    base_chains, eco_chains = chains(base), chains(eco)
    on_base = {name for chain in base_chains for name in chain}
    new = [name for chain in eco_chains for name in chain if name not in on_base]
    print(f"{len(new)} new registers")

    def report(label, chain_list):
        back = [(index, b) for index, chain in enumerate(chain_list)
                for a, b in zip(chain, chain[1:]) if zone(b) < zone(a)]
        wire = sum(length(a, b) for chain in chain_list for a, b in zip(chain, chain[1:]))
        base_wire = sum(length(a, b) for chain in base_chains for a, b in zip(chain, chain[1:]))
        print(f"{label}: {len(back)} links turn back {back}; the new registers add {wire - base_wire:.1f} um of chain")

    report("ECO order", eco_chains)

    # Each new register goes where the zone order holds and the added wire is least, among the
    # chains of its clock, which are the chains its ECO peer is on.
    trial = [list(chain) for chain in base_chains]
    for name in new:
        home = next(index for index, chain in enumerate(eco_chains) if name in chain)
        clock_chains = range(8) if home < 8 else [8]
        best = None
        for index in clock_chains:
            chain = trial[index]
            for position in range(1, len(chain)):
                a, b = chain[position - 1], chain[position]
                if not zone(a) <= zone(name) <= zone(b):
                    continue
                cost = length(a, name) + length(name, b) - length(a, b)
                if best is None or cost < best[0]:
                    best = (cost, index, position)
        if best is None:
            print(f"{name}: no link keeps the zone order")
            continue
        trial[best[1]].insert(best[2], name)
    report("zone order", trial)
    print("lengths " + " ".join(str(len(chain)) for chain in trial))


main()
