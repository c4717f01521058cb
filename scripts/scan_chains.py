import argparse
import json
import re
import sys

from openroad import Design, Tech

CHAINS = 9


def is_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def pass_polarity(inst):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    name = inst.getMaster().getName()
    if re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", name):
        return 0
    if re.match(r"sg13g2_inv_\d+$", name):
        return 1
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_loads(net, polarity, seen):
    """(load, polarity) pairs behind a net, through buffers and inverters. A load is a flop or a port name."""
    found = [(bterm.getName(), polarity) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if is_flop(inst) and iterm.getMTerm().getName() == "SCD":
            found.append((inst, polarity))
        elif pass_polarity(inst) is not None and output_net(inst) is not None:
            seen.add(inst.getName())
            found += scan_loads(output_net(inst), polarity ^ pass_polarity(inst), seen)
    return found


def trace(block, index):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return {"error": f"scan_in[{index}] is missing or unconnected"}
    members, visited, polarity, net = [], set(), 0, port.getNet()
    while True:
        loads = [(load, sign) for load, sign in scan_loads(net, polarity, set())
                 if not isinstance(load, str) or load.startswith("scan_out")]
        if len(loads) != 1:
            names = [load if isinstance(load, str) else load.getName() for load, _ in loads]
            return {"error": f"chain {index} forks or breaks after {len(members)} flops: {names[:3]}"}
        load, polarity = loads[0]
        if isinstance(load, str):
            if load != f"scan_out[{index}]":
                return {"error": f"chain {index} ends on {load}"}
            break
        if load.getName() in visited:
            return {"error": f"chain {index} loops at {load.getName()}"}
        visited.add(load.getName())
        members.append(load)
        q = load.findITerm("Q")
        if q is None or q.getNet() is None:
            return {"error": f"{load.getName()} on chain {index} has no Q net"}
        net = q.getNet()
    return {"length": len(members), "inverted": polarity, "flops": [member.getName() for member in members]}


def break_chain(block, chain):
    """Hang the middle flop's SCD on the net in front of its predecessor, so the chain is one flop short."""
    flops = [block.findInst(name) for name in chain["flops"]]
    middle = len(flops) // 2
    if middle < 1:
        sys.exit("the chain is too short to break")
    skipped, victim = flops[middle - 1], flops[middle]
    earlier = skipped.findITerm("SCD").getNet()
    pin = victim.findITerm("SCD")
    pin.disconnect()
    pin.connect(earlier)
    return f"{victim.getName()} SCD moved to {earlier.getName()}, skipping {skipped.getName()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--break", dest="broken", type=int)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    chains = [trace(block, index) for index in range(CHAINS)]
    flops = sum(is_flop(inst) for inst in block.getInsts())
    result = {"chains": chains, "flops": flops}
    if args.broken is not None:
        if "length" not in chains[args.broken]:
            sys.exit(f"chain {args.broken} can't be broken: {chains[args.broken]['error']}")
        result["broken"] = break_chain(block, chains[args.broken])

    design.evalTclString(f"write_verilog {args.netlist}")
    with open(args.chains, "w") as file:
        json.dump(result, file)


main()
