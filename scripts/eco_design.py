#!/usr/bin/env python3
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Design file of the patched copy, with paths from the project's root")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("copy", help="folder of the patched copy")
    parser.add_argument("out", help="design file to write")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    prefix = os.path.relpath(args.copy)

    def moved(path):
        return os.path.join(prefix, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path) for path in bench.get(key) or []]
    for key in ("spec", "model"):
        if design.get(key) and os.path.exists(moved(design[key])):
            design[key] = moved(design[key])

    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
