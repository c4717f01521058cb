#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9
MARGIN = 64        # pattern bits beyond the longest chain of a clock
LEAST_COMPARED = 32


def fail(message):
    print(message)
    print("SCAN FAIL")
    sys.exit(1)


def run(argv, log, seconds):
    try:
        with open(log, "w") as file:
            done = subprocess.run([str(part) for part in argv], stdout=file, stderr=subprocess.STDOUT, cwd=ROOT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{argv[0]} timed out after {seconds} s, see {log}")
    if done.returncode:
        fail(f"{argv[0]} ended with {done.returncode}, see {log}")


def delayed_models(kit, target):
    """The kit's cell models with 0.1 ns from clock to Q, so flops behind a clock gate or tree
    still see the old Q of the flop in front of them."""
    text = (kit / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #0.1 (", text, flags=re.M)
    if count == 0:
        fail("no flop primitive found in the kit's cell models")
    target.write_text(text)


def compare(name, length, inverted, driven, seen):
    """The delay after which scan_out repeats scan_in, and the line to print."""
    cycles = len(seen) - 1
    flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
    matches = [delay for delay in range(1, cycles - LEAST_COMPARED + 1)
               if all(seen[cycle] == flip[driven[cycle - delay]] for cycle in range(delay, cycles + 1))]
    head = f"{name}: {length} flops, {cycles} cycles shifted"
    if length == 0:
        return False, f"{head}, no flop on the chain"
    if length in matches:
        return True, f"{head}, scan_out repeats scan_in {length} cycles later ({cycles - length + 1} bits), pass"
    unknown = [cycle for cycle in range(length, cycles + 1) if seen[cycle] not in "01"]
    if unknown:
        return False, f"{head}, scan_out is {seen[unknown[0]]} at cycle {unknown[0]}, fail"
    found = f"{matches[0]} cycles later" if matches else "at no delay"
    return False, f"{head}, scan_out repeats scan_in {found}, expected {length}, fail"


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a placed or routed database.")
    parser.add_argument("odb")
    parser.add_argument("work", nargs="?", default="build/scan")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="move one SCD of this chain in the netlist copy, which must fail")
    args = parser.parse_args()
    if args.broken is not None and args.broken not in range(CHAINS):
        parser.error(f"--break takes a chain from 0 to {CHAINS - 1}")
    start = time.time()

    # TOOLS AND INPUTS
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    odb = Path(args.odb).resolve()
    for path in (odb, kit / "sg13g2_stdcell.v", kit / "sg13g2_udp.v"):
        if not path.is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)

    # NETLIST AND CHAINS
    netlist, chain_file = work / "shandur_vid.v", work / "chains.json"
    for stale in (netlist, chain_file):
        stale.unlink(missing_ok=True)
    extract = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", ROOT / "scripts/scan_chains.py", odb, netlist, chain_file]
    if args.broken is not None:
        extract += ["--break", args.broken]
    run(extract, work / "netlist.log", 600)
    found = json.loads(chain_file.read_text())
    chains = found["chains"]
    print(f"{odb.name}: {found['flops']} scan flops, {sum(chain.get('length', 0) for chain in chains)} on the chains")
    if "broken" in found:
        print(f"chain {args.broken} broken in the netlist copy: {found['broken']}")
    errors = [chain["error"] for chain in chains if "error" in chain]
    if errors:
        fail("\n".join(errors))

    # PATTERNS
    core_cycles = max(chain["length"] for chain in chains[:8]) + MARGIN
    apb_cycles = chains[8]["length"] + MARGIN
    rows = max(core_cycles, apb_cycles) + 1
    generators = [random.Random(f"scan chain {index}") for index in range(CHAINS)]
    bits = [[generator.choice("01") for _ in range(rows)] for generator in generators]
    if len({"".join(pattern) for pattern in bits}) < CHAINS or any(len(set(pattern)) < 2 for pattern in bits):
        fail("the chains' patterns are not distinct")
    (work / "patterns.mem").write_text("".join("".join(bits[index][row] for index in reversed(range(CHAINS))) + "\n" for row in range(rows)))

    # SIMULATION
    delayed_models(kit, work / "sg13g2_stdcell_delayed.v")
    program = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, ROOT / "tb/scan_shift_tb.sv", ROOT / "tb/scan_sram_stubs.sv",
         netlist, work / "sg13g2_stdcell_delayed.v", kit / "sg13g2_udp.v"], work / "compile.log", 600)
    log = work / "shift.log"
    run(["vvp", "-n", program, f"+patterns={work / 'patterns.mem'}", f"+core_cycles={core_cycles}",
         f"+apb_cycles={apb_cycles}"], log, 900)
    output = log.read_text()
    if "SHIFT DONE" not in output:
        fail(f"the shift did not finish, see {log}")

    # COMPARISON
    seen = {index: ["-"] for index in range(CHAINS)}
    for domain, _, value in re.findall(r"^(CORE|APB) (\d+) ([01xz]+)$", output, re.M):
        for offset, bit in enumerate(reversed(value)):
            seen[offset if domain == "CORE" else 8].append(bit)
    passed = True
    for index, chain in enumerate(chains):
        expected_cycles = core_cycles if index < 8 else apb_cycles
        if len(seen[index]) != expected_cycles + 1:
            passed = False
            print(f"chain {index}: {len(seen[index]) - 1} of {expected_cycles} cycles printed, fail")
            continue
        good, line = compare(f"chain {index} ({'clk' if index < 8 else 'pclk'})", chain["length"], chain["inverted"], bits[index], seen[index])
        passed &= good
        print(line)
    enabled = re.findall(r"^MACRO .*", output, re.M)
    if enabled:
        passed = False
        print(f"{len(enabled)} macro cycles with A_MEN not low while scan_en is high, first: {enabled[0]}")

    print(f"netlist, build and shift took {time.time() - start:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    sys.exit(0 if passed else 1)


main()
