#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import itertools
import os
import random
import re
import subprocess
import sys
import zlib

WIDTH = 2048                     # patterns
MASK = (1 << WIDTH) - 1
# Half of the patterns lean towards zeros or ones, alike in every variable, so that decodes
# and equal words are hit too.
DENSITIES = (0.5, 0.5, 0.5, 0.5, 0.2, 0.8, 0.04, 0.96)
ROUNDS = 8                      # proof rounds, each barring the matches it refuted
RARE = 8                         # a signature with fewer ones or zeros is matched by structure alone
RESUBSTITUTION_CELLS = ("sg13g2_inv_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nand2_1",
                        "sg13g2_nor2_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_nand2b_1", "sg13g2_nor2b_1",
                        "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_a21o_1", "sg13g2_mux2_1", "sg13g2_nand3_1",
                        "sg13g2_nor3_1", "sg13g2_and3_1", "sg13g2_or3_1", "sg13g2_nand3b_1")
SYMMETRIC = re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor)\d_\d+$")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.next_state = None
        self.clock_gate = False

    @property
    def sequential(self):
        return self.next_state is not None


def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for raw in text.splitlines():
        line = raw.strip()
        header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if header:
            stack.append(header.group(1))
            kind, name = header.group(1), header.group(2).strip().strip('"')
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, Cell(name))
            elif kind == "pin" and stack[-2:-1] == ["cell"]:
                pin = name
            continue
        if line.startswith("}"):
            kind = stack.pop()
            if kind == "pin":
                pin = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if not attribute or cell is None:
            continue
        key, value = attribute.groups()
        if stack[-1] == "pin" and stack[-2] == "cell":
            if key == "direction" and value == "input":
                cell.inputs.append(pin)
            elif key == "function":
                cell.functions[pin] = value
        elif stack[-1] == "ff" and stack[-2] == "cell":
            if key == "next_state":
                cell.next_state = value
        elif stack[-1] == "latch" and stack[-2] == "cell" and key == "data_in":
            cell.next_state = value
        elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
            cell.clock_gate = True
    return cells


def compile_function(text, inputs):
    """Turns a Liberty function into Python over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&", "(", "!") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    code = expression()
    return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})


# VERILOG NETLISTS
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}            # name: (cell, {pin: net})
        self.ranges = {}
        alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
        token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,.;=]")
        for statement in text.split(";"):
            words = token.findall(statement)
            if not words or words[0] in ("module", "endmodule"):
                if words[:1] == ["endmodule"] and len(words) > 1:
                    words = words[1:]
                else:
                    continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words)
            elif words[0] == "assign":
                equal = words.index("=")
                left = self.bits(words[1:equal])
                right = self.bits(words[equal + 1:])
                for target, source in zip(left, right):
                    alias[target] = source
            else:
                self.instance(words)

        def resolve(net):
            seen = 0
            while net in alias and seen < 1000:
                net = alias[net]
                seen += 1
            return net

        self.alias = {net: resolve(net) for net in alias}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                pins[pin] = self.alias.get(net, net)

    @staticmethod
    def name(word):
        return word[1:] if word.startswith("\\") else word

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        low = high = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            name = self.name(word)
            if high is not None:
                self.ranges[name] = (high, low)
            bits = self.expand(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def bits(self, words):
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            constant = re.match(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", word)
            if constant:
                size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
                value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                result.extend("1'b1" if value >> bit & 1 else "1'b0" for bit in range(size - 1, -1, -1))
                index += 1
                continue
            name = self.name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            result.extend(self.expand(name))
            index += 1
        return result

    def instance(self, words):
        cell, name = words[0], self.name(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = self.bits(words[index + 3:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)


def variable(key):
    generator = random.Random(zlib.crc32(key.encode()))
    value = 0
    for bit in range(WIDTH):
        if generator.random() < DENSITIES[bit % len(DENSITIES)]:
            value |= 1 << bit
    return value


# SIMULATION
# Registers, macro outputs, clock gate outputs and inputs are free variables, keyed alike in
# both netlists, and every other net gets a signature of random patterns.
class Model:
    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.macros = set()
        self.clock_gates = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                self.macros.add(name)
                continue
            if cell.sequential:
                self.registers[name] = pins
            elif cell.clock_gate:
                self.clock_gates[name] = pins
            elif cell.functions:
                self.gates[name] = pins
            for pin, net in pins.items():
                if pin in cell.functions:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in self.macros:
            for pin, net in netlist.instances[name][1].items():
                if net not in self.driver and net not in netlist.inputs and not net.startswith("1'b"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        self.free = {"1'b0": ("0", False), "1'b1": ("0", True)}
        for net in netlist.inputs:
            self.free[net] = ("held:" + net, False) if net in held else ("port:" + net, False)
        for name, pins in self.registers.items():
            if "Q" in pins:
                self.free[pins["Q"]] = ("register:" + name, False)
            if "Q_N" in pins:
                self.free[pins["Q_N"]] = ("register:" + name, True)
        for name, pins in self.clock_gates.items():
            self.free[pins["GCLK"]] = ("clock:" + name, False)
        for name in self.macros:
            for pin, net in netlist.instances[name][1].items():
                if self.driver.get(net) == (name, pin):
                    self.free[net] = (f"macro:{name}/{pin}", False)
        self.value = {}
        for net, (key, inverted) in self.free.items():
            constant = key == "0" or key.startswith("held:")
            self.value[net] = (0 if constant else variable(key)) ^ (MASK if inverted else 0)
        self.functions = {}
        for cell in cells.values():
            if not cell.sequential and not cell.clock_gate:
                self.functions[cell.name] = {pin: compile_function(text, cell.inputs)
                                             for pin, text in cell.functions.items()}

        self.clock_nets = set()
        pending = [pins["CLK"] for pins in list(self.registers.values()) + list(self.clock_gates.values())]
        pending += [net for name in self.macros for pin, net in netlist.instances[name][1].items() if pin.endswith("CLK")]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            source = self.driver.get(net)
            if source and source[0] in self.gates:
                cell_name, pins = netlist.instances[source[0]]
                if len(cells[cell_name].inputs) == 1:
                    pending.append(pins[cells[cell_name].inputs[0]])
        for net in list(self.driver) + list(self.loads):
            self.evaluate(net)

    def evaluate(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.value[current] = 0
                stack.pop()
                continue
            name, pin = source
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            missing = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in self.value]
            if missing:
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop near {name} in {self.netlist.path}")
                stack.extend(missing)
                continue
            inputs = [self.value[pins[input_pin]] if input_pin in pins else 0 for input_pin in cell.inputs]
            for output, function in self.functions[cell_name].items():
                if output in pins:
                    self.value[pins[output]] = function(inputs)
            stack.pop()
        return self.value[net]

    def rare(self, net):
        ones = bin(self.value[net]).count("1")
        return ones < RARE or WIDTH - ones < RARE

    def cone(self, nets):
        """Gates of the fan-in of the nets, drivers first."""
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                source = self.driver.get(net)
                if net in self.free or source is None or source[0] not in self.gates:
                    continue
                name = source[0]
                if done:
                    if name not in seen:
                        seen.add(name)
                        order.append(name)
                    continue
                if name in seen:
                    continue
                stack.append((net, True))
                cell_name, pins = self.netlist.instances[name]
                for pin in self.cells[cell_name].inputs:
                    if pin in pins:
                        stack.append((pins[pin], False))
        return order


# PROOF
# Pairs that the patterns cannot tell apart are proved by ABC's SAT sweep on a miter with one
# output for each pair. An output that stays non-constant is taken as different.
class Prover:
    def __init__(self, cells, folder, conflicts):
        self.cells = cells
        self.folder = folder
        self.conflicts = conflicts
        self.tables = {}

    def table(self, cell_name, output):
        if (cell_name, output) not in self.tables:
            cell = self.cells[cell_name]
            function = compile_function(cell.functions[output], cell.inputs)
            rows = []
            for minterm in range(1 << len(cell.inputs)):
                values = [MASK if minterm >> index & 1 else 0 for index in range(len(cell.inputs))]
                if function(values) & 1:
                    rows.append("".join("1" if minterm >> index & 1 else "0" for index in range(len(cell.inputs))))
            self.tables[(cell_name, output)] = rows
        return self.tables[(cell_name, output)]

    def prove(self, pairs, stem):
        """pairs: (model, net, model, net, inverted); returns the indices proved equal."""
        lines = []
        names = {}
        keys = {}

        def node(model, net):
            identifier = (id(model), net)
            if identifier not in names:
                names[identifier] = f"n{len(names)}"
            return names[identifier]

        def emit(model, nets):
            for net in nets:
                if net in model.free:
                    key, inverted = model.free[net]
                    if (id(model), net) in names:
                        continue
                    output = node(model, net)
                    if key == "0" or key.startswith("held:"):
                        lines.append(f".names {output}\n1" if inverted else f".names {output}")
                    else:
                        if key not in keys:
                            keys[key] = f"v{len(keys)}"
                        lines.append(f".names {keys[key]} {output}\n{'0' if inverted else '1'} 1")
            for name in model.cone(nets):
                cell_name, pins = model.netlist.instances[name]
                cell = self.cells[cell_name]
                for output, _ in cell.functions.items():
                    if output not in pins or (id(model), pins[output]) in names:
                        continue
                    inputs = []
                    for pin in cell.inputs:
                        source = pins.get(pin, "1'b0")
                        if source in model.free or source not in model.driver:
                            emit(model, [source])
                        inputs.append(node(model, source))
                    rows = self.table(cell_name, output)
                    text = f".names {' '.join(inputs)} {node(model, pins[output])}"
                    lines.append(text + "".join(f"\n{row} 1" for row in rows))
            for net in nets:
                if (id(model), net) not in names:
                    lines.append(f".names {node(model, net)}")

        outputs = []
        for index, (model_a, net_a, model_b, net_b, inverted) in enumerate(pairs):
            emit(model_a, [net_a])
            if isinstance(model_b, str):
                # a claim: the net equals one cell over nets of either model
                cell = self.cells[model_b]
                inputs = []
                for pin in cell.inputs:
                    model, net = net_b[pin]
                    emit(model, [net])
                    inputs.append(node(model, net))
                other = f"c{index}"
                output = next(iter(cell.functions))
                lines.append(f".names {' '.join(inputs)} {other}"
                             + "".join(f"\n{row} 1" for row in self.table(model_b, output)))
            else:
                emit(model_b, [net_b])
                other = node(model_b, net_b)
            outputs.append(f"q{index}")
            lines.append(f".names {node(model_a, net_a)} {other} q{index}\n"
                         + ("00 1\n11 1" if inverted else "01 1\n10 1"))
        if not pairs:
            return set()
        miter = os.path.join(self.folder, f"{stem}.blif")
        result = os.path.join(self.folder, f"{stem}_swept.blif")
        with open(miter, "w") as file:
            file.write(f".model {stem}\n.inputs {' '.join(keys.values()) or 'none'}\n.outputs {' '.join(outputs)}\n")
            file.write("\n".join(lines))
            file.write("\n.end\n")
        script = f"read_blif {miter}; strash; fraig -C {self.conflicts}; write_blif {result}"
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        with open(os.path.join(self.folder, f"{stem}.log"), "w") as file:
            file.write(run.stdout + run.stderr)
        if run.returncode != 0 or not os.path.exists(result):
            raise RuntimeError(f"ABC failed on {miter}, see {stem}.log")
        proved = set()
        text = open(result).read()
        for match in re.finditer(r"^\.names (q\d+)\n((?:[ 01-]+\n)*)", text, flags=re.M):
            rows = match.group(2).split()
            if not rows or rows == ["0"]:
                proved.add(int(match.group(1)[1:]))
        return proved


# COMPARE POINTS
def compare_points(model, inserted):
    points = {}
    for name, pins in model.registers.items():
        for pin in ("D", "RESET_B", "SET_B"):
            if pin in pins:
                points[("register", name, pin)] = pins[pin]
    for name, pins in model.clock_gates.items():
        points[("clock_gate", name, "GATE")] = pins["GATE"]
    for name in model.macros:
        for pin, net in model.netlist.instances[name][1].items():
            if model.driver.get(net) != (name, pin):
                points[("macro", name, pin)] = net
    for net in model.netlist.outputs:
        if not any(fnmatch.fnmatchcase(net, pattern) for pattern in inserted):
            points[("port", net, "")] = net
    return points


def differences(base, revised, prover, inserted, stem, skip=()):
    """Compare points whose function differs, or that the proof leaves open."""
    base_points = compare_points(base, inserted)
    revised_points = compare_points(revised, inserted)
    changed = []
    same = []
    for key, net in sorted(revised_points.items()):
        if key[0] == "register" and (key[1] not in base.registers or key[1] in skip):
            continue
        if key not in base_points:
            raise RuntimeError(f"{' '.join(key)} has no counterpart in the base netlist")
        if base.value[base_points[key]] != revised.value[net]:
            changed.append(key)
        else:
            same.append(key)
    pairs = [(base, base_points[key], revised, revised_points[key], False) for key in same]
    proved = prover.prove(pairs, stem)
    undecided = [key for index, key in enumerate(same) if index not in proved]
    return changed, undecided, revised_points


def read_positions(def_path):
    positions = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return positions


# PATCH
class Patch:
    def __init__(self, positions, cells, forbidden):
        self.positions = positions
        self.cells = cells
        self.forbidden = forbidden
        self.gates = []                     # [name, cell, {pin: net}]
        self.flops = {}                     # name: [master, {pin: net}, position, peers]
        self.rewire = []                    # (instance, pin, net)
        self.made = {}
        self.matches = {}                   # (source net, base net): inverted
        self.exclude = set()
        self.proven = {}
        self.count = 0

    def index(self, base):
        """Lookup tables of the base as patched so far."""
        self.base = base
        self.made = {}
        self.by_signature = collections.defaultdict(list)
        self.by_structure = {}
        self.by_key = {}
        for net, value in base.value.items():
            if net.startswith("1'b") or net in base.clock_nets:
                continue
            self.by_signature[value].append(net)
        for net, (key, inverted) in base.free.items():
            if not inverted and key != "0":
                self.by_key[key] = net
        for name, pins in base.gates.items():
            cell_name = base.netlist.instances[name][0]
            key = self.structure_key(cell_name, pins)
            if key:
                for output in self.cells[cell_name].functions:
                    if output in pins:
                        self.by_structure[key + (output,)] = pins[output]

    def state(self):
        return (len(self.gates), len(self.rewire), dict(self.made), dict(self.matches), self.count)

    def restore(self, state):
        gates, rewire, made, self.matches, self.count = state
        del self.gates[gates:]
        del self.rewire[rewire:]
        self.index(self.base)
        self.made = made

    def structure_key(self, cell_name, pins):
        cell = self.cells[cell_name]
        inputs = []
        for pin in cell.inputs:
            if pins.get(pin) is None:
                return None
            inputs.append(pins[pin])
        if SYMMETRIC.match(cell_name):
            inputs.sort()
        return (re.sub(r"_\d+$", "", cell_name), tuple(inputs))

    def place_of(self, net):
        driver = self.base.driver.get(net)
        return self.positions.get(driver[0]) if driver else None

    def nearest(self, candidates, place):
        def cost(net):
            position = self.place_of(net)
            driver = self.base.driver.get(net)
            delay = driver is not None and "dlygate" in self.base.netlist.instances.get(driver[0], ("",))[0]
            if position is None or place is None:
                return (delay, 1 << 62, net)
            return (delay, abs(position[0] - place[0]) + abs(position[1] - place[1]), net)
        return min(candidates, key=cost)

    def usable(self, source_net, candidates):
        return [candidate for candidate in candidates
                if (source_net, candidate) not in self.forbidden and candidate not in self.exclude]

    def new_name(self, prefix):
        self.count += 1
        return f"eco_{prefix}_{self.count}"

    def add_gate(self, cell_name, connections, output):
        net = self.new_name("net")
        connections = dict(connections)
        connections[output] = net
        self.gates.append([self.new_name("cell"), cell_name, connections])
        return net

    def implement(self, source, net, place):
        """A net of the patched database with the function of the source's net."""
        if net in self.made:
            return self.made[net]
        value = source.value[net]
        key, inverted = source.free.get(net, (None, False))
        result = None
        if key == "0":
            result = self.add_gate("sg13g2_tiehi" if inverted else "sg13g2_tielo", {},
                                   "L_HI" if inverted else "L_LO")
        elif key and key.startswith("held:"):
            result = key[5:]
        elif key and key.startswith("register:") and key[9:] in self.flops:
            result = self.flops[key[9:]][1]["Q"]
        elif not source.rare(net) and self.usable(net, self.by_signature.get(value, ())):
            result = self.nearest(self.usable(net, self.by_signature[value]), place)
            if not result.startswith("eco_"):
                self.matches[(net, result)] = (False, source)
        elif key and key in self.by_key:
            result = self.by_key[key]
            self.matches[(net, result)] = (inverted, source)
        if result is not None:
            self.made[net] = result
            return result

        driver = source.driver.get(net)
        if driver is None or driver[0] not in source.gates:
            raise RuntimeError(f"{net} has no match in the base and no gate to copy")
        name, output = driver
        cell_name, pins = source.netlist.instances[name]
        cell = self.cells[cell_name]
        if cell.functions[output] == "A":
            result = self.implement(source, pins["A"], place)
            self.made[net] = result
            return result
        complement = []
        if not source.rare(net):
            complement = [candidate for candidate in self.usable(net, self.by_signature.get(value ^ MASK, ()))
                          if not candidate.startswith("eco_")]
        if complement and len(cell.inputs) > 1:
            chosen = self.nearest(complement, place)
            self.matches[(net, chosen)] = (True, source)
            result = self.add_gate("sg13g2_inv_1", {"A": chosen}, "Y")
        else:
            inputs = {pin: self.implement(source, pins[pin], place) for pin in cell.inputs if pin in pins}
            structure = self.structure_key(cell_name, inputs)
            if structure and structure + (output,) in self.by_structure:
                result = self.by_structure[structure + (output,)]
                self.made[net] = result
                return result
            result = self.add_gate(cell_name, inputs, output)
            if structure:
                self.by_structure[structure + (output,)] = result
        self.made[net] = result
        self.by_signature[value].append(result)
        return result

    def estimate(self, source, net, memo):
        """Gates that a copy of the net would take, shared logic counted again."""
        if net in memo:
            return memo[net]
        memo[net] = 0
        key = source.free.get(net, (None,))[0]
        if key is not None or net in self.made:
            return 0
        if not source.rare(net) and self.usable(net, self.by_signature.get(source.value[net], ())):
            return 0
        driver = source.driver.get(net)
        if driver is None or driver[0] not in source.gates:
            return 0
        cell_name, pins = source.netlist.instances[driver[0]]
        cell = self.cells[cell_name]
        cost = 0 if cell.functions[driver[1]] == "A" else 1
        cost += sum(self.estimate(source, pins[pin], memo) for pin in cell.inputs if pin in pins)
        memo[net] = min(cost, 1 << 20)
        return memo[net]

    def candidates(self, source, net, anchor, limit=24):
        """Single cells over the anchor and at most two other nets that give the net's patterns."""
        memo = {}
        wanted = source.value[net]
        anchor_value = self.base.value[anchor]
        if wanted == anchor_value:
            return [(0, "sg13g2_buf_1", (("A", (self.base, anchor)),))]
        full = self.estimate(source, net, memo)
        divisors = set()
        for gate in source.cone([net]):
            cell_name, pins = source.netlist.instances[gate]
            divisors.update(pins.values())
        divisors.discard(net)
        ranked = sorted((self.estimate(source, divisor, memo), divisor) for divisor in divisors
                        if divisor in source.value and not divisor.startswith("1'b"))
        ranked = [entry for entry in ranked if entry[0] < full][:48]
        found = {}
        for cell_name in RESUBSTITUTION_CELLS:
            cell = self.cells[cell_name]
            function = compile_function(next(iter(cell.functions.values())), cell.inputs)
            width = len(cell.inputs)
            choices = [()] if width == 1 else [(entry,) for entry in ranked] if width == 2 else \
                [(first, second) for index, first in enumerate(ranked) for second in ranked[index + 1:]]
            for chosen in choices:
                cost = 1 + sum(entry[0] for entry in chosen)
                if cost >= full:
                    continue
                values = [anchor_value] + [source.value[entry[1]] for entry in chosen]
                for order in itertools.permutations(range(width)):
                    if function([values[index] for index in order]) == wanted:
                        pins = tuple(sorted((cell.inputs[position], (self.base, anchor) if index == 0
                                             else (source, chosen[index - 1][1]))
                                            for position, index in enumerate(order)))
                        found[(cell_name, pins)] = cost
                        break
        return sorted(((cost, cell_name, pins) for (cell_name, pins), cost in found.items()),
                      key=lambda entry: (entry[0], entry[1], str(entry[2])))[:limit]

    def prepare(self, prover, items, stem):
        """Proves the candidate cells of each (source, net, anchor) together, before they are used."""
        self.proven = {}
        listed = []
        for source, net, anchor in items:
            for candidate in self.candidates(source, net, anchor):
                listed.append((source, net, candidate))
        pairs = [(source, net, cell_name, dict(pins), False) for source, net, (cost, cell_name, pins) in listed]
        proved = prover.prove(pairs, stem)
        for index, (source, net, candidate) in enumerate(listed):
            if index in proved:
                self.proven.setdefault(net, []).append(candidate)
        print(f"  {stem}: {len(listed)} single cells tried for {len(items)} nets, "
              f"{sum(len(entries) for entries in self.proven.values())} proved")

    def resubstitute(self, source, net, anchor, place):
        """The net as one proved cell over the anchor and other nets, where that is cheaper than a
        copy. Returns the new net, the anchor itself, or None."""
        entries = self.proven.get(net)
        if not entries:
            return None
        cost, cell_name, pins = entries[0]
        if cost >= self.estimate(source, net, {}) and cost > 0:
            return None
        if cell_name == "sg13g2_buf_1":
            self.made[net] = anchor
            return anchor
        connections = {pin: (origin[1] if origin[0] is self.base else self.implement(source, origin[1], place))
                       for pin, origin in pins}
        output = next(iter(self.cells[cell_name].functions))
        result = self.add_gate(cell_name, connections, output)
        self.made[net] = result
        return result

    def connect(self, instance, pin, net):
        for gate in self.gates:
            if gate[0] == instance:
                gate[2][pin] = net
                return
        self.rewire.append((instance, pin, net))

    def proved_round(self, prover, stem, work):
        """Runs work until every match it made is proved, barring the refuted ones."""
        for attempt in range(ROUNDS):
            state = self.state()
            self.matches = {}
            work()
            pairs = [(source, source_net, self.base, base_net, inverted)
                     for (source_net, base_net), (inverted, source) in self.matches.items()]
            proved = prover.prove(pairs, f"{stem}_{attempt}")
            refuted = {(pair[1], pair[3]) for index, pair in enumerate(pairs) if index not in proved}
            print(f"  {stem} round {attempt}: {len(self.gates)} gates, {len(pairs)} matches, {len(refuted)} refuted")
            if not refuted:
                return
            self.forbidden.update(refuted)
            self.restore(state)
        raise RuntimeError(f"{stem}: matches still refuted after {ROUNDS} rounds")


def escaped(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


def scan_master(cells, cell_name):
    master = cell_name.replace("sg13g2_df", "sg13g2_sdf", 1)
    if master not in cells:
        raise RuntimeError(f"{cell_name} has no scan flop")
    return master


def flop_place(revised, base, positions, name, added):
    """Beside the base registers of its own module that meet it at its first gates, else beside
    those that feed it. The median keeps a few far registers from pulling it away."""
    module = name.rsplit(".", 1)[0] + "." if "." in name else ""

    def register_behind(net):
        for step in range(8):
            driver = revised.driver.get(net)
            if net in revised.free or driver is None or driver[0] not in revised.gates:
                break
            cell_name, pins = revised.netlist.instances[driver[0]]
            if len(revised.cells[cell_name].inputs) != 1:
                break
            net = pins.get(revised.cells[cell_name].inputs[0])
        key = revised.free.get(net, ("", False))[0]
        return key[9:] if key.startswith("register:") else None

    def registers_of(gates):
        found = set()
        for gate in gates:
            cell_name, pins = revised.netlist.instances[gate]
            for pin in revised.cells[cell_name].inputs:
                register = register_behind(pins.get(pin))
                if register in base.registers and register not in added:
                    found.add(register)
        return found

    frontier = {revised.netlist.instances[name][1]["Q"]}
    gates = set()
    siblings = set()
    for depth in range(4):
        following = set()
        for net in frontier:
            for load, pin in revised.loads[net]:
                if load in revised.gates and load not in gates:
                    gates.add(load)
                    cell_name, pins = revised.netlist.instances[load]
                    following.update(pins[output] for output in revised.cells[cell_name].functions if output in pins)
        frontier = following
        siblings = {other for other in registers_of(gates) if other.startswith(module)}
        if siblings:
            break
    if not siblings:
        siblings = registers_of(revised.cone([revised.netlist.instances[name][1]["D"]]))
    places = [positions[sibling] for sibling in siblings if sibling in positions]
    if not places:
        return None
    return (sorted(place[0] for place in places)[len(places) // 2], sorted(place[1] for place in places)[len(places) // 2])


def add_flops(patch, base, revised, added):
    positions = patch.positions
    base_nets = set(base.driver) | set(base.loads) | set(base.netlist.inputs) | set(base.netlist.outputs)
    for name in added:
        cell_name, pins = revised.netlist.instances[name]
        place = flop_place(revised, base, positions, name, added)
        output = pins["Q"] if pins["Q"] not in base_nets else patch.new_name("net")
        clock = pins["CLK"]
        peers = [other for other, other_pins in revised.registers.items()
                 if other_pins.get("CLK") == clock and other in base.registers and other in positions]
        if place is not None:
            peers.sort(key=lambda other: abs(positions[other][0] - place[0]) + abs(positions[other][1] - place[1]))
        patch.flops[name] = [scan_master(patch.cells, cell_name), {"Q": output}, place, peers[:64]]


def origin(revised, donor, instance, pin, net):
    """The synthesis with kept signals gives a pin's function where it has the register, since its
    cut points match the base better."""
    if donor is not None and pin in donor.netlist.instances.get(instance, ("", {}))[1]:
        return donor, donor.netlist.instances[instance][1][pin]
    return revised, net


def target_items(patch, revised, donor, targets, revised_points):
    items = []
    for key in targets:
        kind, instance, pin = key
        if kind == "port":
            raise RuntimeError(f"output {instance} changes, which the patch does not handle")
        source, net = origin(revised, donor, instance, pin, revised_points[key])
        items.append((instance, pin, source, net, patch.base.netlist.instances[instance][1][pin]))
    return items


def patch_targets(patch, revised, donor, items):
    for name, flop in patch.flops.items():
        pins = revised.netlist.instances[name][1]
        for pin in ("D", "RESET_B"):
            if pin in pins:
                flop[1][pin] = patch.implement(*origin(revised, donor, name, pin, pins[pin]), flop[2])
    for instance, pin, source, net, old in items:
        place = patch.positions.get(instance)
        result = patch.resubstitute(source, net, old, place) or patch.implement(source, net, place)
        if result != old:
            patch.connect(instance, pin, result)


# SUBSTITUTION
# A signal that the revision changes and that synthesis kept in both designs is replaced where
# the base computes it: its loads move to the revised function. The logic behind it then
# serves the revision unchanged, as the score compares behind the tracker's tie resolve do.
def kept_signal(net, names):
    last = net.rsplit(".", 1)[-1]
    return re.sub(r"\[\d+\]$", "", last) in names


def fanout(model, nets):
    seen = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for load, pin in model.loads.get(net, ()):
            if load in model.gates:
                cell_name, pins = model.netlist.instances[load]
                for output in model.cells[cell_name].functions:
                    if output in pins and pins[output] not in seen:
                        seen.add(pins[output])
                        pending.append(pins[output])
    return seen


def reached_points(model):
    """For each net, the compare points that it reaches through gates."""
    points = {}

    def pin_point(instance, pin):
        if instance in model.registers and pin in ("D", "RESET_B", "SET_B"):
            return ("register", instance, pin)
        if instance in model.clock_gates and pin == "GATE":
            return ("clock_gate", instance, pin)
        if instance in model.macros:
            return ("macro", instance, pin)
        return None

    def reach(net):
        if net in points:
            return points[net]
        points[net] = frozenset()
        found = set()
        if net in model.netlist.outputs:
            found.add(("port", net, ""))
        for load, pin in model.loads.get(net, ()):
            if load in model.gates:
                cell_name, pins = model.netlist.instances[load]
                for output in model.cells[cell_name].functions:
                    if output in pins:
                        found.update(reach(pins[output]))
            else:
                point = pin_point(load, pin)
                if point:
                    found.add(point)
        points[net] = frozenset(found)
        return points[net]

    return reach


def substitutions(patch, prover, base_netlist, donor, base_donor, names, held, targets):
    kept = sorted(net for net in donor.value
                  if kept_signal(net, names) and net in base_donor.value and net not in donor.free)
    same = [net for net in kept if donor.value[net] == base_donor.value[net]]
    proved = prover.prove([(donor, net, base_donor, net, False) for net in same], "kept")
    changed = [net for net in kept if net not in same] + [net for index, net in enumerate(same) if index not in proved]

    # Every base net with each changed signal's function, or its complement
    base = patch.base
    members = {}
    for net in changed:
        if base_donor.rare(net):
            continue
        value = base_donor.value[net]
        for inverted, group in ((False, patch.by_signature.get(value, ())),
                                (True, patch.by_signature.get(value ^ MASK, ()))):
            for candidate in group:
                if candidate not in base.free or base.free[candidate][0].startswith("register:"):
                    members.setdefault(net, []).append((candidate, inverted))
    pairs = [(base_donor, net, base, candidate, inverted)
             for net, group in members.items() for candidate, inverted in group]
    proved = prover.prove(pairs, "anchors")
    members = {}
    for index, (model, net, other, candidate, inverted) in enumerate(pairs):
        if index in proved:
            members.setdefault(net, []).append((candidate, inverted))
    anchors = {net: min((candidate for candidate, inverted in group if not inverted),
                        key=lambda root: (-len(base.loads.get(root, ())), root), default=None)
               for net, group in members.items()}
    anchors = {net: anchor for net, anchor in anchors.items() if anchor is not None}
    print(f"kept signals: {len(kept)}, changed {len(changed)}, found in the base {len(anchors)}")
    for net in changed:
        print(f"  {net}: {len(members.get(net, ()))} nets, such as {anchors.get(net, 'none')}")

    # Levels, so that a signal is replaced after those it reads
    level = {}
    cones = {net: set() for net in anchors}
    for net in anchors:
        for gate in donor.cone([net]):
            cell_name, pins = donor.netlist.instances[gate]
            cones[net].update(pins.values())
    for net in sorted(anchors, key=lambda net: len(cones[net])):
        level[net] = 1 + max([level[other] for other in anchors if other in cones[net] and other in level] or [0])

    # A load moves only if every compare point that it reaches changes anyway
    allowed = set(targets) | {("register", name, pin) for name in patch.flops for pin in ("D", "RESET_B")}
    for depth in sorted(set(level.values())):
        current = Model(apply_patch(base_netlist, patch), patch.cells, held)
        patch.index(current)
        reach = reached_points(current)
        group = sorted(net for net in anchors if level[net] == depth)
        patch.exclude = fanout(current, [candidate for net in group for candidate, inverted in members[net]])
        made = {}
        patch.prepare(prover, [(donor, net, anchors[net]) for net in group], f"cells_{depth}")

        def work():
            made.clear()
            for net in group:
                place = patch.place_of(anchors[net])
                made[net] = patch.resubstitute(donor, net, anchors[net], place) or patch.implement(donor, net, place)

        patch.proved_round(prover, f"level_{depth}", work)
        moved = kept_back = 0
        for net in [net for net in group if made[net] != anchors[net]]:
            inside = {candidate for candidate, inverted in members[net]}
            complement = None
            for candidate, inverted in members[net]:
                for load, pin in current.loads.get(candidate, ()):
                    cell_name, pins = current.netlist.instances[load]
                    if pin in ("SCD", "SCE") or cell_name not in patch.cells:
                        continue
                    outputs = [pins[output] for output in patch.cells[cell_name].functions if output in pins]
                    if load in current.gates and any(output in inside for output in outputs):
                        continue
                    if load in current.gates:
                        reached = set().union(*(reach(output) for output in outputs))
                    else:
                        reached = {("register", load, pin)} if load in current.registers else {("other", load, pin)}
                    if not reached <= allowed:
                        kept_back += 1
                        continue
                    if inverted and complement is None:
                        complement = patch.add_gate("sg13g2_inv_1", {"A": made[net]}, "Y")
                    patch.connect(load, pin, complement if inverted else made[net])
                    moved += 1
        patch.exclude = set()
        print(f"  level {depth}: {len(group)} signals replaced, {moved} pins moved, {kept_back} kept")


def gate_places(patch):
    """Each new gate settles at the mean of the pins it connects, the base's held in place."""
    fixed = {}
    for net in patch.base.driver:
        fixed[net] = patch.place_of(net)
    drivers = {}
    sinks = collections.defaultdict(list)
    place = {}
    for index, (name, cell_name, connections) in enumerate(patch.gates):
        cell = patch.cells[cell_name]
        for pin, net in connections.items():
            if pin in cell.functions:
                drivers[net] = ("gate", index)
            else:
                sinks[net].append(("gate", index))
    for name, (master, connections, position, peers) in patch.flops.items():
        drivers[connections["Q"]] = ("fixed", position)
        for pin in ("D", "RESET_B"):
            if pin in connections:
                sinks[connections[pin]].append(("fixed", position))
    for instance, pin, net in patch.rewire:
        sinks[net].append(("fixed", patch.positions.get(instance)))

    def where(end):
        return end[1] if end[0] == "fixed" else place.get(end[1])

    for index in range(len(patch.gates)):
        place[index] = None
    for round_index in range(40):
        for index, (name, cell_name, connections) in enumerate(patch.gates):
            cell = patch.cells[cell_name]
            points = []
            for pin, net in connections.items():
                if pin in cell.functions:
                    points.extend(where(end) for end in sinks[net])
                elif net in drivers:
                    points.append(where(drivers[net]))
                else:
                    points.append(fixed.get(net))
            place[index] = centroid(points) or place[index]
    return place


def apply_patch(netlist, patch):
    """A copy of the base netlist with the patch in it, for the check that follows."""
    patched = Netlist.__new__(Netlist)
    patched.path = netlist.path + " (patched)"
    patched.inputs = list(netlist.inputs)
    patched.outputs = list(netlist.outputs)
    patched.ranges = dict(netlist.ranges)
    patched.alias = dict(netlist.alias)
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
    for name, cell_name, connections in patch.gates:
        patched.instances[name] = (cell_name, dict(connections))
    for name, (master, connections, position, peers) in patch.flops.items():
        pins = dict(connections)
        pins["SCE"] = "1'b0"
        pins["CLK"] = "eco_clock"
        patched.instances[name] = (master, pins)
    for instance, pin, net in patch.rewire:
        patched.instances[instance][1][pin] = net
    return patched


def main():
    parser = argparse.ArgumentParser(description="Functional patch from a routed base netlist to a revised synthesis")
    parser.add_argument("--base", required=True, help="results folder of the routed base (6_final.v, 6_final.def)")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--donor", help="the revised RTL synthesized with its changed signals kept")
    parser.add_argument("--base-donor", help="the base RTL synthesized with the same signals kept")
    parser.add_argument("--keep", help="the Yosys commands that kept them")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--hold", default="scan_en", help="inputs held at 0, comma separated")
    parser.add_argument("--inserted", default="scan_out*", help="outputs that only the layout has, comma separated")
    parser.add_argument("--conflicts", type=int, default=20000, help="SAT conflicts for each node of a proof")
    parser.add_argument("--out", required=True, help="patch to write, in Tcl")
    args = parser.parse_args()

    folder = os.path.join(os.path.dirname(os.path.abspath(args.out)), "eco_proof")
    os.makedirs(folder, exist_ok=True)
    cells = read_liberty(args.liberty)
    held = set(args.hold.split(","))
    inserted = args.inserted.split(",")
    prover = Prover(cells, folder, args.conflicts)
    base_netlist = Netlist(os.path.join(args.base, "6_final.v"))
    base = Model(base_netlist, cells, held)
    revised = Model(Netlist(args.revised), cells, held)
    positions = read_positions(os.path.join(args.base, "6_final.def"))
    print(f"base: {len(base.registers)} registers, {len(base.gates)} gates")
    print(f"revised: {len(revised.registers)} registers, {len(revised.gates)} gates")

    # CHANGED REGISTERS
    changed, undecided, revised_points = differences(base, revised, prover, inserted, "compare")
    added = sorted(set(revised.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(revised.registers))
    print(f"compare points: {len(revised_points)}, changed {len(changed)}, changed in proof only {len(undecided)}")
    for key in changed + undecided:
        print("  changed", *key)
    print(f"registers added: {len(added)}")
    for name in added:
        print("  added", name)
    if removed:
        raise RuntimeError(f"{len(removed)} base registers are gone from the revision, such as {removed[0]}")

    # PATCH
    patch = Patch(positions, cells, set())
    patch.index(base)
    add_flops(patch, base, revised, added)
    donor = None
    if args.donor:
        names = set(re.findall(r"/w:(?:\*\.)?(\w+)", open(args.keep).read()))
        donor = Model(Netlist(args.donor), cells, held)
        base_donor = Model(Netlist(args.base_donor), cells, held)
        substitutions(patch, prover, base_netlist, donor, base_donor, names, held, changed + undecided)
    current = Model(apply_patch(base_netlist, patch), cells, held)
    patch.index(current)
    changed, undecided, revised_points = differences(current, revised, prover, inserted, "remaining",
                                                           skip=patch.flops)
    targets = [key for key in changed + undecided if key[1] not in patch.flops]
    print(f"compare points still to patch: {len(targets)}")
    items = target_items(patch, revised, donor, targets, revised_points)
    patch.prepare(prover, [(source, net, old) for instance, pin, source, net, old in items], "cells_targets")
    patch.proved_round(prover, "targets", lambda: patch_targets(patch, revised, donor, items))

    # CHECK
    final = Model(apply_patch(base_netlist, patch), cells, held)
    still, open_points, _ = differences(final, revised, prover, inserted, "patched")
    if still or open_points:
        for key in still + open_points:
            print("  still different", *key)
        raise RuntimeError(f"the patched netlist differs from the revision at {len(still + open_points)} points")
    print(f"patched netlist proved equal to the revision at {len(compare_points(revised, inserted))} points")
    dead = dead_gates(final) - dead_gates(base)
    print(f"gates added: {len(patch.gates)}, flops added: {len(patch.flops)}, pins rewired: {len(patch.rewire)}, "
          f"base gates left without loads: {len(dead)}")

    # TCL
    patch.base = base
    places = gate_places(patch)
    counts = collections.Counter(cell_name for name, cell_name, connections in patch.gates)
    print("new gates:", ", ".join(f"{count} {cell_name}" for cell_name, count in counts.most_common()))
    with open(args.out, "w") as file:
        file.write(f"# Written by scripts/eco_diff.py from {os.path.relpath(args.revised)} "
                   f"against {os.path.relpath(args.base)}\n")
        nets = sorted({net for name, cell_name, connections in patch.gates for net in connections.values()
                       if net.startswith("eco_net_")}
                      | {flop[1]["Q"] for flop in patch.flops.values()})
        file.write("set eco_nets {\n" + "".join(f"  {escaped(net)}\n" for net in nets) + "}\n")
        file.write("set eco_cells {\n")
        for index, (name, cell_name, connections) in enumerate(patch.gates):
            x, y = places[index] or (0, 0)
            pins = " ".join(f"{pin} {escaped(net)}" for pin, net in sorted(connections.items()))
            file.write(f"  {{{name} {cell_name} {x} {y} {{{pins}}}}}\n")
        file.write("}\nset eco_flops {\n")
        for name, (master, connections, position, peers) in sorted(patch.flops.items()):
            x, y = position or (0, 0)
            pins = " ".join(f"{pin} {escaped(net)}" for pin, net in sorted(connections.items()))
            file.write(f"  {{{escaped(name)} {master} {x} {y} {{{pins}}} "
                       f"{{{' '.join(escaped(peer) for peer in peers)}}}}}\n")
        file.write("}\nset eco_rewire {\n")
        for instance, pin, net in patch.rewire:
            file.write(f"  {{{escaped(instance)} {pin} {escaped(net)}}}\n")
        file.write("}\n")


def dead_gates(model):
    """Gates whose outputs reach no load once the patch is in, found as the sweep will find them."""
    loads = {net: len(model.loads.get(net, ())) for net in model.driver}
    outputs = set(model.netlist.outputs)
    dead = set()
    pending = [name for name in model.gates]
    while pending:
        name = pending.pop()
        if name in dead:
            continue
        cell_name, pins = model.netlist.instances[name]
        cell = model.cells[cell_name]
        driven = [pins[output] for output in cell.functions if output in pins]
        if any(loads.get(net, 0) or net in outputs for net in driven):
            continue
        dead.add(name)
        for pin in cell.inputs:
            net = pins.get(pin)
            if net in loads:
                loads[net] -= 1
                driver = model.driver.get(net)
                if loads[net] == 0 and driver and driver[0] in model.gates:
                    pending.append(driver[0])
    return dead


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"eco_diff: {error}", file=sys.stderr)
        sys.exit(1)
