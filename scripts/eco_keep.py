#!/usr/bin/env python3
import argparse
import collections
import os
import re

ASSIGNED = re.compile(r"^\s*(?:assign\s+)?([A-Za-z_]\w*)\s*(?:\[[^\]]*\])?\s*(?:<=|=)(?!=)")
CONSTANT = re.compile(r"^\s*(?:localparam|parameter)\b[^=]*?\b([A-Za-z_]\w*)\s*=")
ASSIGNMENT = re.compile(r"\bassign\s+([A-Za-z_]\w*)[^=]*=([^;]*);")


def main():
    parser = argparse.ArgumentParser(description="Yosys commands that keep the signals that ECO patches change")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1")
    parser.add_argument("--source", required=True, help="the patched copy")
    parser.add_argument("--out", required=True, help="Tcl for SYNTH_CANONICALIZE_TCL")
    args = parser.parse_args()

    # Signals assigned on added lines, and those whose assignment reads a changed constant
    assigned = collections.defaultdict(set)
    constants = collections.defaultdict(set)
    for path in args.patches:
        file_name = None
        for line in open(path):
            if line.startswith("+++ "):
                file_name = line.split()[1].split("/", 1)[1]
                if not file_name.endswith((".sv", ".v")):
                    file_name = None
            elif line.startswith("+") and file_name:
                constant = CONSTANT.match(line[1:])
                match = ASSIGNED.match(line[1:])
                if constant:
                    constants[file_name].add(constant.group(1))
                elif match:
                    assigned[file_name].add(match.group(1))
    for file_name, names in constants.items():
        text = open(os.path.join(args.source, file_name)).read()
        for name, expression in ASSIGNMENT.findall(text):
            if names & set(re.findall(r"[A-Za-z_]\w*", expression)):
                assigned[file_name].add(name)

    with open(args.out, "w") as file:
        file.write(f"# Written by scripts/eco_keep.py from {' '.join(args.patches)}\n")
        for file_name, names in sorted(assigned.items()):
            module = os.path.splitext(os.path.basename(file_name))[0]
            # read_slang names each elaborated module after its instance
            for name in sorted(names):
                file.write(f"setattr -set keep 1 {{{module}$*/w:{name}}} {{{module}$*/w:*.{name}}}\n")


if __name__ == "__main__":
    main()
