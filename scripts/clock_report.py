import argparse
import math
import os
import subprocess
import sys
import time
import tomllib

import odb

sys.dont_write_bytecode = True  # keeps __pycache__ out of scripts/
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilization  # noqa: E402

CORNERS = ("slow", "fast")
STD_CELL_LIBS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
CLOCK_PINS = ("CLK", "A_CLK")
TRACKER = "u_datapath.u_direction_tracker."
SDC = "flow/shandur_vid.func.sdc"
SIGNOFF = "signoff/shandur_vid.toml"
QUIET = ("[WARNING ORD-0039]",)  # .openroad ignored with -python


class Failure(Exception):
    pass


def um(value, block):
    return value / block.getDbUnitsPerMicron()


# NETLIST

def is_gate(inst):
    return "gcp" in inst.getMaster().getName()


def is_diode(inst):
    return inst.getMaster().getType() == "CORE_ANTENNACELL"


def signal_pins(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction]


def pass_through(master):
    return (not master.isSequential() and not master.isBlock()
            and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1)


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return nets[0] if nets else None


def dangling(inst):
    net = output_net(inst)
    return net is None or not (loads(net) or net.getBTerms())


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


class Tree:
    """A clock's network from its port, through buffers and clock gates, down to the clock pins."""

    def __init__(self, block, port):
        self.port = port
        self.sinks = {}      # (instance, pin) to the clock gates above it
        self.gates = {}      # clock gate to the clock gates above it
        self.buffers = {}    # buffer or inverter to (instance, clock gates above it)
        self.inverters = []
        self.dummies = set()  # balancing loads that CTS adds, output open
        self.strays = []
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise Failure(f"port {port} is missing or unconnected")
        pending, seen = [(bterm.getNet(), ())], set()
        while pending:
            net, gates = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in loads(net):
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster()
                if is_diode(inst):
                    continue
                if is_gate(inst) and pin == "CLK":
                    self.gates[inst.getName()] = gates
                    pending.append((output_net(inst), gates + (inst.getName(),)))
                elif pass_through(master) and dangling(inst):
                    self.dummies.add(inst.getName())
                elif pass_through(master):
                    if "_inv_" in master.getName():
                        self.inverters.append(inst.getName())
                    self.buffers[inst.getName()] = (inst, gates)
                    pending.append((output_net(inst), gates))
                elif master.isSequential() and pin in CLOCK_PINS:
                    self.sinks[(inst.getName(), pin)] = gates
                else:
                    self.strays.append(f"{inst.getName()}/{pin}")

    def fanout(self):
        """Every buffer with its load count, dummy loads included and antenna diodes left out, and
        whether it is a leaf. A leaf drives register or clock gate clock pins, and a buffer that
        drives only macros is none."""
        found = []
        for name, (inst, gates) in self.buffers.items():
            net = output_net(inst)
            pins = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in loads(net)
                    if not is_diode(iterm.getInst())]
            leaf = any(pin[1] == "CLK" and (pin in self.sinks or pin[0] in self.gates) for pin in pins)
            dummies = sum(pin[0] in self.dummies for pin in pins)
            found.append((inst, len(pins) + len(net.getBTerms()), dummies, gates, leaf))
        return found

    def leaves(self):
        return [entry[:4] for entry in self.fanout() if entry[4]]


def cone(start_nets, forward, limit):
    """Registers, and instances whose clock pin is reached, from the nets through combinational cells."""
    registers, clocked, seen = set(), set(), set()
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if len(seen) > limit:
            raise Failure(f"a macro cone passes {limit} nets")
        for iterm in net.getITerms():
            if iterm.isOutputSignal() == forward:
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isSequential() or master.isBlock():
                if forward and iterm.getMTerm().getName() in CLOCK_PINS:
                    clocked.add(inst.getName())
                elif not master.isBlock() and not is_gate(inst):
                    registers.add(inst.getName())
                continue
            for other in inst.getITerms():
                if (other.isOutputSignal() if forward else other.isInputSignal()):
                    pending.append(other.getNet())
    return registers, clocked


def macro_ports(block, tree, limit):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() not in CLOCK_PINS]
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        launch, _ = cone(inputs, False, limit)
        capture, clocked = cone(outputs, True, limit)
        problems = [f"A_DOUT reaches the clock pin of {other}" for other in sorted(clocked)]
        registers = launch | capture
        if not launch or not capture:
            problems.append(f"{len(launch)} launching and {len(capture)} capturing registers found")
        missing = [register for register in registers if (register, "CLK") not in tree.sinks]
        problems += [f"port register {register} is not clocked by {tree.port}" for register in missing]
        clock = inst.findITerm("A_CLK")
        driver = None
        if clock is not None and clock.getNet() is not None:
            driver = next((iterm.getInst().getName() for iterm in clock.getNet().getITerms() if iterm.isOutputSignal()),
                          "port " + tree.port if clock.getNet().getBTerms() else None)
        macro_gates = tree.sinks.get((name, "A_CLK"))
        if macro_gates is None:
            problems.append(f"A_CLK is not on {tree.port}")
        elif macro_gates:
            problems.append(f"A_CLK is driven through the clock gate {macro_gates[-1]}")
        port_gates = sorted({gate for register in registers for gate in tree.sinks.get((register, "CLK"), ())})
        problems += [f"port gate {gate} hangs below the gate {tree.gates[gate][-1]}" for gate in port_gates if tree.gates[gate]]
        shared = [gate for gate in port_gates if clock is not None and clock.getNet() is not None
                  and block.findInst(gate).findITerm("CLK").getNet().getId() == clock.getNet().getId()]
        found[name] = {"launch": sorted(launch), "capture": sorted(capture), "gates": port_gates,
                       "driver": driver, "shared": shared, "problems": problems}
    if len(found) != 15:
        raise Failure(f"{len(found)} macros found, 15 expected")
    return found


def tracker_box(block, prefix):
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(prefix)]
    if not boxes:
        raise Failure(f"no instance is named under {prefix}")
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)), len(boxes)


def distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


# TIMING SESSION

def library_files(corner, signoff):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    files = [os.path.join(platform, "lib", STD_CELL_LIBS[corner])]
    with open(signoff, "rb") as stream:
        macros = tomllib.load(stream).get("macro", [])
    files += [os.path.expandvars(macro["lib"][corner]) for macro in macros]
    if len(macros) != 2:
        raise Failure(f"{signoff} lists {len(macros)} macros, 2 expected")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Failure(f"Liberty missing: {', '.join(missing)}")
    return files, platform


ARRIVALS = r"""
proc vid_arrivals {clock pins} {
  set lines {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend lines [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  }
  return [join $lines "\n"]
}

proc vid_unannotated_clock_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "unannotated driver $name is no pin" }
    if {[$pin net] ne "NULL" && [sta::is_clock $pin]} { lappend found $name }
  }
  return $found
}
"""


def session(args):
    """One corner alone: writes every register and clock gate clock pin's early and late arrival."""
    from openroad import Design, Tech

    files, platform = library_files(args.corner, args.signoff)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)

    # evalTclString hands a Tcl error back as its result, so every command runs under catch.
    def tcl(command):
        status = design.evalTclString(f"set vid_status [catch {{{command}}} vid_result]")
        result = design.evalTclString("set vid_result")
        if status != "0":
            raise Failure(f"{command.strip().splitlines()[0][:80]}: {result}")
        return result

    for path in files:
        tcl(f"read_liberty {{{path}}}")

    block = design.getBlock()
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    unlinked = [name for name, master in masters.items()
                if signal_pins(master, "INPUT") + signal_pins(master, "OUTPUT") and not tcl(f"get_lib_cells -quiet */{name}")]
    if unlinked:
        raise Failure(f"no Liberty cell for {', '.join(sorted(unlinked))}")

    def parasitics():
        if args.spef:
            tcl(f"read_spef {{{args.spef.format(corner=args.corner)}}}")
        else:
            tcl("estimate_parasitics -placement")

    # Parasitics go in before the SDC, whose port budgets are measured on the built tree, and
    # again after it, so that its set_load is seen.
    tcl(f"source {{{platform}/setRC.tcl}}")
    parasitics()
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {{{args.sdc}}}")
    tcl("set_propagated_clock [all_clocks]")
    parasitics()

    tcl(ARRIVALS)
    if args.spef:
        unannotated = tcl("vid_unannotated_clock_nets").split()
        if unannotated:
            raise Failure(f"the SPEF leaves {len(unannotated)} clock nets unannotated, e.g. {unannotated[:3]}")
    lines = []
    for clock in ("clk", "pclk"):
        falling = tcl(f"llength [all_registers -clock_pins -fall_clock {clock}]")
        if falling != "0":
            raise Failure(f"{falling} registers take the falling edge of {clock}")
        lines.append(tcl(f"vid_arrivals {clock} [all_registers -clock_pins -rise_clock {clock}]"))
    lines.append(tcl("vid_arrivals gate [get_pins -of_objects [get_cells -filter {ref_name =~ *gcp*} *] -filter {lib_pin_name == CLK}]"))
    with open(args.arrivals, "w") as stream:
        stream.write("\n".join(line for line in lines if line) + "\n")


def run_corner(args, corner, stem):
    log = os.path.join(args.out, f"{stem}.{corner}.log")
    arrivals = os.path.join(args.out, f"{stem}.{corner}.arrivals")
    if os.path.exists(arrivals):
        os.remove(arrivals)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(args.threads), os.path.abspath(__file__),
               args.database, "--corner", corner, "--arrivals", arrivals, "--sdc", args.sdc, "--signoff", args.signoff]
    if args.spef:
        command += ["--spef", args.spef]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the {corner} session ran over {args.timeout} s, see {log}")
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("FAIL") or "Traceback" in line]
    if result.returncode or errors or not os.path.isfile(arrivals):
        raise Failure(f"the {corner} session failed (exit {result.returncode}): {errors[:3]}, see {log}")
    warnings = sorted({line.split("]")[0] + "]" for line in text.splitlines() if line.startswith("[WARNING")})
    unexpected = [line for line in text.splitlines() if line.startswith("[WARNING") and not line.startswith(QUIET)]
    if unexpected:
        raise Failure(f"the {corner} session warned: {unexpected[:3]}, see {log}")
    found = {}
    for number, line in enumerate(open(arrivals), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            inst, pin, clock, early, late = fields
            early, late = float(early), float(late)
            if not (math.isfinite(early) and math.isfinite(late)) or abs(early) > 1e3 or abs(late) > 1e3:
                raise ValueError
        except ValueError:
            raise Failure(f"{arrivals} line {number} does not parse: {line.strip()!r}")
        found[(inst, pin)] = (clock, early, late)
    return found, warnings, time.time() - started, log


# REPORT

def summary(values):
    return (len(values), min(values), max(values), sum(values) / len(values), max(values) - min(values))


def clock_table(tree, arrivals, clock):
    rows = []
    groups = [
        ("registers, all", lambda key, gates: key[1] == "CLK"),
        ("registers, ungated", lambda key, gates: key[1] == "CLK" and not gates),
        ("registers, gated", lambda key, gates: key[1] == "CLK" and gates),
        ("macros (A_CLK)", lambda key, gates: key[1] == "A_CLK"),
    ]
    for label, keep in groups:
        values = [middle(arrivals[key]) for key, gates in tree.sinks.items() if keep(key, gates)]
        if values:
            rows.append((label,) + summary(values))
    gate_values = [middle(arrivals[(gate, "CLK")]) for gate in tree.gates]
    if gate_values:
        rows.append(("clock gates (CLK), no sinks",) + summary(gate_values))
    return [f"  {clock:5} {label:28} {count:5d} {low:7.3f} {high:7.3f} {mean:7.3f} {skew:7.3f}"
            for label, count, low, high, mean, skew in rows]


def middle(entry):
    return (entry[1] + entry[2]) / 2


def check_sessions(trees, arrivals, corner):
    problems = []
    for clock, tree in trees.items():
        timed = {key for key, entry in arrivals.items() if entry[0] == clock}
        netlist = set(tree.sinks)
        if timed != netlist:
            extra, lost = sorted(timed - netlist), sorted(netlist - timed)
            problems.append(f"{corner}: STA and the netlist disagree on the registers of {clock}: "
                            f"{len(extra)} only in STA {extra[:2]}, {len(lost)} only in the netlist {lost[:2]}")
    gates = {(gate, "CLK") for tree in trees.values() for gate in tree.gates}
    missing = sorted(gates - set(arrivals))
    if missing:
        problems.append(f"{corner}: no arrival at clock gates {missing[:3]}")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Clock skew and insertion delay, A_CLK against the port registers (R10), free clock sink "
                    "places around the direction tracker (R9) and utilization, on a database with a clock tree.",
        epilog="openroad -python -no_splash -exit -threads 4 scripts/clock_report.py build/flow/results/ihp-sg13g2/"
               "shandur_vid/base/4_cts.odb [--spef FILE], from the project's root. A SPEF name may hold {corner}.")
    parser.add_argument("database")
    parser.add_argument("--out", default="build/clocks")
    parser.add_argument("--spef", help="parasitics in place of the placement estimate")
    parser.add_argument("--start", help="placed database for the starting utilization, by default 3_place.odb beside DATABASE")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--signoff", default=SIGNOFF)
    parser.add_argument("--tracker", default=TRACKER, help="instance name prefix of the direction tracker")
    parser.add_argument("--radius", type=float, default=100.0, help="um around the tracker's cells")
    parser.add_argument("--fanout", type=int, default=8, help="Liberty fanout limit of a clock buffer")
    parser.add_argument("--free", type=int, default=8, help="free sink places needed around the tracker")
    parser.add_argument("--limit", type=float, default=0.3, help="ns between A_CLK and its port registers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner's session")
    parser.add_argument("--cone", type=int, default=20000, help="most nets in a macro's register cone")
    parser.add_argument("--corner", choices=CORNERS, help=argparse.SUPPRESS)
    parser.add_argument("--arrivals", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.corner:
        try:
            session(args)
        except Exception as problem:
            print(f"FAIL {type(problem).__name__}: {problem}")
            sys.exit(1)
        return

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(args.database))[0]
    report_path = os.path.join(args.out, f"{stem}.clocks.rpt")
    lines, failed = [], []
    try:
        stamp = os.stat(args.database)
        if args.spef and not all(os.path.isfile(args.spef.format(corner=corner)) for corner in CORNERS):
            raise Failure(f"SPEF {args.spef} is missing for a corner")
        for corner in CORNERS:
            library_files(corner, args.signoff)
        block = utilization.load(args.database)
        trees = {clock: Tree(block, clock) for clock in ("clk", "pclk")}
        for clock, tree in trees.items():
            if tree.inverters:
                raise Failure(f"{clock} passes inverters {tree.inverters[:3]}, so rise arrivals would not be its active edge")
        if not trees["clk"].leaves():
            raise Failure("clk has no clock buffer, so the database has no clock tree")
        ports = macro_ports(block, trees["clk"], args.cone)

        lines += [f"database    {args.database}",
                  f"parasitics  {args.spef or 'estimated from placement (platform setRC.tcl)'}",
                  f"constraints {args.sdc}, clocks propagated, one session for each corner", ""]

        # CORNER SESSIONS
        arrivals, disagree = {}, []
        for corner in CORNERS:
            arrivals[corner], warnings, seconds, log = run_corner(args, corner, stem)
            lines.append(f"{corner} session {seconds:.0f} s, log {log}, warnings {' '.join(warnings) or 'none'}")
            disagree += check_sessions(trees, arrivals[corner], corner)
        if disagree:
            raise Failure("; ".join(disagree))

        # SKEW AND INSERTION DELAY
        lines += ["", "CLOCK ARRIVAL AT THE CLOCK PINS (ns from the clock's edge at its port)",
                  "Each pin's arrival is the mid-point of its early and late arrival of the rising edge, so the",
                  "SDC's 0.95 and 1.05 derates cancel. Registers behind a clock gate count as sinks of the clock",
                  "and include the gate's delay. A clock gate's own CLK pin is no sink and is shown apart.",
                  f"  {'clock':5} {'pins':28} {'count':>5} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}"]
        for corner in CORNERS:
            lines.append(f" {corner} corner")
            for clock, tree in trees.items():
                lines += clock_table(tree, arrivals[corner], clock)
        for clock, tree in trees.items():
            if tree.strays:
                lines.append(f"note: {clock} reaches {len(tree.strays)} pins that are no clock pins, e.g. {tree.strays[:3]}")

        # R10
        lines += ["", f"R10, A_CLK AGAINST ITS PORT REGISTERS (limit {args.limit:g} ns)",
                  f"  {'macro':42} {'corner':6} {'A_CLK':>6} {'ports min':>9} {'ports max':>9} {'worst':>6} result"]
        r10 = []
        for name, port in sorted(ports.items()):
            registers = port["launch"] + port["capture"]
            for corner in CORNERS:
                clock = middle(arrivals[corner][(name, "A_CLK")])
                values = [middle(arrivals[corner][(register, "CLK")]) for register in registers]
                worst = max(abs(value - clock) for value in values)
                verdict = "pass" if worst <= args.limit and not port["problems"] else "FAIL"
                if verdict == "FAIL":
                    r10.append(f"{name} {corner}")
                lines.append(f"  {name:42} {corner:6} {clock:6.3f} {min(values):9.3f} {max(values):9.3f} {worst:6.3f} {verdict}")
        lines.append("  structure (A_CLK driver, launching and capturing registers, their clock gates):")
        for name, port in sorted(ports.items()):
            gates = ", ".join(port["gates"]) or "none"
            shared = ", A_CLK on the gate's CLK net" if port["shared"] else ""
            lines.append(f"  {name:42} {port['driver']}, {len(port['launch'])} launch, {len(port['capture'])} capture, "
                         f"gates {gates}{shared}")
            lines += [f"    FAIL {problem}" for problem in port["problems"]]
        lines.append(f"R10 {'FAIL: ' + ', '.join(r10) if r10 else 'pass: every A_CLK ungated and within the limit at both corners'}")
        if r10:
            failed.append("R10")

        # R9
        box, count = tracker_box(block, args.tracker)
        leaves = trees["clk"].leaves()
        near = []
        for inst, sinks, dummies, gates in leaves:
            bbox = inst.getBBox()
            centre = ((bbox.xMin() + bbox.xMax()) / 2, (bbox.yMin() + bbox.yMax()) / 2)
            away = um(distance(centre, box), block)
            if away <= args.radius:
                near.append((inst.getName(), um(centre[0], block), um(centre[1], block), away, sinks, dummies, bool(gates)))
        free = sum(max(args.fanout - sinks, 0) for *_, sinks, _, _ in near)
        ungated = sum(max(args.fanout - sinks, 0) for *_, sinks, _, gated in near if not gated)
        lines += ["", f"R9, FREE CLOCK SINK PLACES WITHIN {args.radius:g} um OF THE DIRECTION TRACKER",
                  f"The tracker's {count} cells under {args.tracker} span ({um(box[0], block):.1f}, {um(box[1], block):.1f}) "
                  f"to ({um(box[2], block):.1f}, {um(box[3], block):.1f}) um. A leaf is near when its centre is",
                  f"within {args.radius:g} um of that box, and it has {args.fanout} less its loads free, dummy loads counted "
                  f"as loads and antenna diodes not. Leaves of gated branches count like the others.",
                  f"  {'leaves of clk':24} {'all':>6} {'near':>6} {'free':>6}"]
        for label, keep in (("ungated", False), ("gated", True)):
            group = [entry for entry in near if entry[6] == keep]
            lines.append(f"  {label:24} {sum(bool(gates) == keep for *_, gates in leaves):6d} {len(group):6d} "
                         f"{sum(max(args.fanout - entry[4], 0) for entry in group):6d}")
        detail = os.path.join(args.out, f"{stem}.r9_leaves.txt")
        with open(detail, "w") as stream:
            stream.write(f"{'buffer':56} {'x':>8} {'y':>8} {'um away':>8} {'loads':>5} {'dummy':>5} {'free':>4} branch\n")
            for name, x, y, away, sinks, dummies, gated in sorted(near, key=lambda entry: entry[3]):
                stream.write(f"{name:56} {x:8.1f} {y:8.1f} {away:8.1f} {sinks:5d} {dummies:5d} "
                             f"{max(args.fanout - sinks, 0):4d} {'gated' if gated else 'ungated'}\n")
        lines.append(f"free places {free} ({ungated} on ungated leaves), {args.free} needed; every near leaf in {detail}")
        lines.append(f"R9 {'pass' if free >= args.free else 'FAIL'}")
        if free < args.free:
            failed.append("R9")

        # FANOUT
        lines += ["", "CLOCK BUFFERS BY LOAD COUNT (dummy loads included, antenna diodes not)"]
        for clock, tree in trees.items():
            counts = {}
            for _, sinks, _, _, leaf in tree.fanout():
                counts.setdefault(sinks, [0, 0])[0 if leaf else 1] += 1
            lines.append(f"  {clock:5} leaves: " + ", ".join(f"{counts[key][0]} with {key}" for key in sorted(counts) if counts[key][0]))
            lines.append(f"  {clock:5} other:  " + ", ".join(f"{counts[key][1]} with {key}" for key in sorted(counts) if counts[key][1]))
            lines.append(f"  {clock:5} {len(tree.dummies)} dummy loads, {len(tree.gates)} clock gates")
            over = [(inst.getName(), sinks) for inst, sinks, *_ in tree.fanout() if sinks > 7]
            if over:
                lines.append(f"  note: {len(over)} buffers of {clock} drive more than 7 loads, e.g. {over[:3]}")

        # LEAVES ACROSS A STACK
        # A clock net whose driver and sinks lie on different sides of a macro stack is routed
        # around the stack through a column gap.
        tops = sorted({inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock()})

        def zone(inst):
            return sum(1 for top in tops if inst.getLocation()[1] >= top)

        spanning = []
        for net in block.getNets():
            if net.getSigType() != "CLOCK":
                continue
            pins = [iterm for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()
                    and not is_diode(iterm.getInst())]
            if len(pins) > 1 and len({zone(iterm.getInst()) for iterm in pins}) > 1:
                spanning.append(net.getName())
        lines += ["", "CLOCK NETS ACROSS A MACRO STACK",
                  f"{len(spanning)} clock nets join cells on both sides of a stack" +
                  (f", e.g. {', '.join(spanning[:4])}" if spanning else "")]
        lines.append(f"leaves {'FAIL' if spanning else 'pass'}")
        if spanning:
            failed.append("leaves")

        # UTILIZATION
        start = args.start or os.path.join(os.path.dirname(os.path.abspath(args.database)), "3_place.odb")
        figures = utilization.measure(args.database, start, utilization.floorplan.read_settings(args.config))
        lines += ["", "UTILIZATION, CELL AREA OVER THE CORE LESS MACROS AND KEEP-OUTS"] + utilization.lines(figures)

        # The sessions read the database again, so a flow that rewrites it meanwhile mixes two trees.
        now = os.stat(args.database)
        if (now.st_mtime_ns, now.st_size) != (stamp.st_mtime_ns, stamp.st_size):
            raise Failure(f"{args.database} changed during the run")
    except Exception as problem:
        lines.append(f"FAIL: cannot compute: {type(problem).__name__}: {problem}")
        failed.append("incomplete")

    lines += ["", f"run time {time.time() - started:.0f} s",
              f"RESULT {'FAIL (' + ', '.join(dict.fromkeys(failed)) + ')' if failed else 'pass'}"]
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {report_path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
