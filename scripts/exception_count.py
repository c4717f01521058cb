#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNOFF = "signoff/shandur_vid.toml"
CELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
PATH_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")

CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "gating",
    "clock gating hold time": "gating",
    "output external delay": "data",
}
MIN_SIDE = {"setup": "hold", "recovery": "removal", "gating": "gating", "data": "data"}
KIND_ORDER = ("setup", "hold", "recovery", "removal", "gating", "data", "unclocked")

TCL = r"""
foreach lib {@LIBS@} { read_liberty $lib }
read_db @ODB@
read_spef @SPEF@

# EXCEPTIONS AS READ
# Each path exception is recorded with its line and arguments, then applied as written.
set recorded {}
foreach command {@COMMANDS@} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {![dict exists $frame line] || ![dict exists $frame file]} { error "COMMAND called outside a sourced line" }
    lappend ::recorded [list COMMAND [dict get $frame file] [dict get $frame line] [dict get $frame cmd] $args]
    uplevel 1 [linsert $args 0 sdc_COMMAND]
  }]
}
cd @ROOT@
foreach sdc {@SDCS@} { source $sdc }
set_propagated_clock [all_clocks]

proc path_options {arguments} {
  set options {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word eq "-comment"} {
      incr index
    }
  }
  return $options
}

proc report {mode index side options} {
  puts "==== BEGIN $mode $index $side"
  report_checks {*}$options -path_delay $side -unconstrained -group_path_count 1000000 \
    -endpoint_path_count @PATHS@ -unique_paths_to_endpoint -format full -digits 3
  puts "==== END $mode $index $side"
}

puts "==== EXCEPTIONS [llength $recorded]"
set index 0
foreach entry $recorded {
  lassign $entry command file line text arguments
  puts "==== EXCEPTION $index $command $line $file [string map [list \\\n { } \n { }] $text]"
  set options [path_options $arguments]
  set hold_only [expr {"-hold" in $arguments && "-setup" ni $arguments}]
  set setup_only [expr {"-setup" in $arguments && "-hold" ni $arguments}]

  # max_delay paths keep their bound in the report, so they are read with the exception in place
  if {$command eq "set_max_delay"} {
    report @MODE@ $index max $options
  } elseif {$command eq "set_min_delay"} {
    report @MODE@ $index max $options
    report @MODE@ $index min $options
  } else {
    set side_flags [expr {$hold_only ? "-hold" : ($setup_only ? "-setup" : "")}]
    if {!$hold_only} { unset_path_exceptions {*}$side_flags {*}$options }
    report @MODE@ $index max $options
    if {$hold_only} { unset_path_exceptions {*}$side_flags {*}$options }
    if {!$setup_only} { report @MODE@ $index min $options }
    sdc_$command {*}$arguments
  }
  incr index
}
puts "==== DONE @MODE@"
"""


class Failure(Exception):
    pass


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def read_config(config_path, overrides):
    with open(os.path.join(ROOT, config_path), "rb") as handle:
        config = tomllib.load(handle)
    modes = {}
    for mode in config.get("mode", []):
        modes[mode["name"]] = [os.path.join(ROOT, sdc) for sdc in mode["sdc"]]
    for name, path in overrides.items():
        if name not in modes:
            raise Failure(f"no mode {name} in {config_path}")
        modes[name] = [path]
    if not modes:
        raise Failure(f"{config_path} names no mode")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Failure("PDK_ROOT is not set")
    libs = [os.path.join(kit, CELL_LIB)]
    for macro in config.get("macro", []):
        libs.append(macro["lib"]["slow"].replace("$PDK_ROOT", kit))
    for path in libs:
        if not os.path.isfile(path):
            raise Failure(f"missing Liberty {path}")
    return modes, libs


# OPENSTA RUN

def run_mode(mode, sdcs, libs, odb, spef, out, paths):
    script = TCL
    for key, value in (("@LIBS@", tcl_list(libs)), ("@ODB@", "{" + odb + "}"), ("@SPEF@", "{" + spef + "}"),
                       ("@COMMANDS@", " ".join(PATH_COMMANDS)), ("@ROOT@", "{" + ROOT + "}"),
                       ("@SDCS@", tcl_list(sdcs)), ("@PATHS@", str(paths)), ("@MODE@", mode)):
        script = script.replace(key, value)
    tcl_path = os.path.join(out, f"{mode}.tcl")
    log_path = os.path.join(out, f"{mode}.log")
    with open(tcl_path, "w") as handle:
        handle.write(script)
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", tcl_path],
                                stdout=log, stderr=subprocess.STDOUT, cwd=out)
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise Failure(f"openroad ended with {result.returncode} in mode {mode}, see {log_path}")
    return text


# REPORT PARSING

def parse_path(block, where):
    lines = block.splitlines()
    header, body = [], []
    for line in lines:
        (body if body or line.startswith("Path Group:") else header).append(line)
    header_text = " ".join(line.strip() for line in header)
    match = re.match(r"(.*?) Endpoint: (.*)", header_text)
    if not match:
        raise Failure(f"{where}: no endpoint in a path")
    start, end = match.groups()
    start_clock = re.search(r"clocked by (\S+?)\)", start)
    end_clock = re.search(r"clocked by (\S+?)\)", end)
    arrival = next((index for index, line in enumerate(body) if line.strip().endswith("data arrival time")), None)
    if arrival is None:
        raise Failure(f"{where}: no arrival time in the path to {end}")
    points = [line for line in body[:arrival] if re.match(r"\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+\S", line)]
    if not points:
        raise Failure(f"{where}: no path points before the arrival time of {end}")
    pin = re.match(r"\s*-?[\d.]+\s+-?[\d.]+\s+[v^]\s+(\S+)", points[-1]).group(1)
    rest = body[arrival + 1:]
    kind, bound = None, None
    if any("(Path is unconstrained)" in line for line in rest):
        kind = "unconstrained"
    for line in rest:
        found = re.match(r"\s*-?[\d.]+\s+-?[\d.]+\s+(max_delay|min_delay)\s*$", line)
        if found:
            bound = float(line.split()[0])
        for text, name in CHECKS.items():
            if line.strip().endswith(text):
                kind = name
    if kind is None:
        raise Failure(f"{where}: no check read in the path to {pin}")
    group = re.search(r"Path Group: (.*)", block).group(1).strip()
    return {"pin": pin, "kind": kind, "bound": bound, "group": group,
            "start_clock": start_clock.group(1) if start_clock else None,
            "end_clock": end_clock.group(1) if end_clock else None}


def parse_section(text, where):
    # Asynchronous clocks have no common period once a hold exception between them is lifted.
    lines = [line for line in text.splitlines() if not line.startswith("[WARNING STA-1010] No common period")]
    for line in lines:
        if re.match(r"\[(WARNING|ERROR)|Error", line):
            raise Failure(f"{where}: {line.strip()}")
    body = "\n".join(lines).strip()
    if body == "No paths found." or body == "":
        return []
    blocks = re.split(r"^Startpoint: ", body, flags=re.M)
    if blocks[0].strip():
        raise Failure(f"{where}: unparsed text before the first path: {blocks[0].strip()[:80]}")
    return [parse_path("Startpoint: " + block, where) for block in blocks[1:]]


def shown_path(path):
    for base, prefix in ((ROOT, ""), (os.path.realpath(os.path.join(ROOT, "build")), "build")):
        relative = os.path.relpath(path, base)
        if not relative.startswith(".."):
            return os.path.join(prefix, relative)
    return path


def parse_log(mode, text):
    if f"==== DONE {mode}" not in text:
        raise Failure(f"mode {mode}: the run did not finish, its DONE line is missing")
    count = re.search(r"^==== EXCEPTIONS (\d+)$", text, flags=re.M)
    if not count:
        raise Failure(f"mode {mode}: the list of exceptions is missing")
    exceptions = []
    for match in re.finditer(r"^==== EXCEPTION (\d+) (\S+) (\d+) (\S+) (.*)$", text, flags=re.M):
        index, command, line, path, source = match.groups()
        exceptions.append({"index": int(index), "command": command, "line": int(line),
                           "file": shown_path(path), "text": " ".join(source.split())})
    if len(exceptions) != int(count.group(1)):
        raise Failure(f"mode {mode}: {count.group(1)} exceptions recorded, {len(exceptions)} listed")
    sections = {}
    for match in re.finditer(r"^==== BEGIN (\S+) (\d+) (max|min)$(.*?)^==== END \1 \2 \3$", text, flags=re.M | re.S):
        key = (int(match.group(2)), match.group(3))
        sections[key] = parse_section(match.group(4), f"mode {mode}, exception {key[0]}, {key[1]}")
    for exception in exceptions:
        sides = expected_sides(exception)
        for side in sides:
            if (exception["index"], side) not in sections:
                raise Failure(f"mode {mode}: the {side} report of '{exception['text']}' is missing")
        exception["paths"] = {side: sections[(exception["index"], side)] for side in sides}
    return exceptions


def expected_sides(exception):
    words = exception["text"].split()
    if exception["command"] == "set_max_delay":
        return ["max"]
    if exception["command"] == "set_min_delay":
        return ["max", "min"]
    if "-hold" in words and "-setup" not in words:
        return ["max", "min"]
    if "-setup" in words and "-hold" not in words:
        return ["max"]
    return ["max", "min"]


# COVERAGE

def exception_bound(exception):
    for word in exception["text"].split()[1:]:
        if re.fullmatch(r"-?\d+(\.\d*)?", word):
            return float(word)
    raise Failure(f"no value in '{exception['text']}'")


def coverage(exception):
    words = exception["text"].split()
    command = exception["command"]
    covered_max = command in ("set_max_delay", "set_multicycle_path") or (
        command == "set_false_path" and not ("-hold" in words and "-setup" not in words))
    covered_min = command == "set_min_delay" or (
        command in ("set_false_path", "set_multicycle_path") and not ("-setup" in words and "-hold" not in words))
    max_kinds = {}
    for path in exception["paths"]["max"]:
        if path["kind"] != "unconstrained":
            max_kinds.setdefault(path["pin"], path["kind"])
    endpoints = {}
    same_clock = 0
    bound = exception_bound(exception) if command in ("set_max_delay", "set_min_delay") else None
    for side, covered in (("max", covered_max), ("min", covered_min)):
        if not covered:
            continue
        for path in exception["paths"][side]:
            # a max_delay endpoint counts only where this bound, not a stronger exception, sets the required time
            if command in ("set_max_delay", "set_min_delay") and side == ("max" if command == "set_max_delay" else "min"):
                if path["bound"] is None or abs(path["bound"] - bound) > 1e-6:
                    continue
            kind = path["kind"]
            if kind == "unconstrained":
                paired = max_kinds.get(path["pin"])
                kind = (MIN_SIDE.get(paired, "unclocked") if side == "min" else paired) or "unclocked"
            endpoints.setdefault(path["pin"], set()).add(kind)
            if path["start_clock"] and path["start_clock"] == path["end_clock"]:
                same_clock += 1
    return endpoints, same_clock


# TABLE

def kind_text(endpoints):
    counts = {}
    for kinds in endpoints.values():
        for kind in kinds:
            counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{kind} {counts[kind]}" for kind in KIND_ORDER if kind in counts) or "none"


def table(results, title):
    lines = [".. Written by scripts/exception_count.py; do not edit.", "",
             ".. list-table:: " + title, "   :header-rows: 1", "",
             "   * - Mode", "     - Line", "     - Exception", "     - Endpoints", "     - Checks at the endpoints",
             "     - Same-clock paths"]
    totals = []
    for mode, exceptions in results.items():
        union = set()
        for exception in exceptions:
            endpoints, same_clock = exception["endpoints"], exception["same_clock"]
            union |= set(endpoints)
            lines += [f"   * - {mode}", f"     - {exception['file']}:{exception['line']}",
                      f"     - ``{exception['text']}``", f"     - {len(endpoints)}",
                      f"     - {kind_text(endpoints)}", f"     - {same_clock}"]
        totals.append((mode, len(union)))
    lines.append("")
    for mode, count in totals:
        lines.append(f"Endpoints under any path exception in mode {mode}: {count}.")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Endpoints and checks that each path exception of each mode covers.")
    parser.add_argument("--config", default=SIGNOFF)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE instead of the mode's SDC")
    parser.add_argument("--out", required=True, help="folder for the scripts, logs and the table")
    parser.add_argument("--paths", type=int, default=8, help="paths read at each endpoint")
    parser.add_argument("--title", default="Path exceptions at the slow corner")
    args = parser.parse_args()

    try:
        overrides = {}
        for item in args.sdc:
            name, _, path = item.partition("=")
            if not path:
                raise Failure(f"--sdc {item}: expected MODE=FILE")
            overrides[name] = os.path.abspath(path)
        modes, libs = read_config(args.config, overrides)
        odb, spef = os.path.abspath(args.odb), os.path.abspath(args.spef)
        for path in [odb, spef] + [sdc for sdcs in modes.values() for sdc in sdcs]:
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")
        out = os.path.abspath(args.out)
        os.makedirs(out, exist_ok=True)

        with ThreadPoolExecutor(max_workers=len(modes)) as pool:
            logs = {mode: pool.submit(run_mode, mode, sdcs, libs, odb, spef, out, args.paths)
                    for mode, sdcs in modes.items()}
            logs = {mode: future.result() for mode, future in logs.items()}

        results = {}
        for mode, text in logs.items():
            exceptions = parse_log(mode, text)
            for exception in exceptions:
                exception["endpoints"], exception["same_clock"] = coverage(exception)
            results[mode] = exceptions
    except Failure as error:
        print(f"EXCEPTION COUNT FAIL: {error}")
        return 1

    text = table(results, args.title)
    with open(os.path.join(out, "exceptions.rst"), "w") as handle:
        handle.write(text)
    print(text)
    for mode, exceptions in results.items():
        for exception in exceptions:
            hidden = [pin for pin, kinds in exception["endpoints"].items() if kinds & {"recovery", "removal"}]
            if hidden or exception["same_clock"]:
                print(f"NOTE: mode {mode}, line {exception['line']}: {len(hidden)} recovery or removal endpoints, "
                      f"{exception['same_clock']} same-clock paths")
    print("EXCEPTION COUNT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
