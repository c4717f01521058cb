#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 TARGET_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
target=$1
python=${PYTHON:-python3}

if [ -e "$target" ] && [ -n "$(ls -A "$target")" ]; then
  echo "$target is not empty" >&2
  exit 1
fi

# COPY
mkdir -p "$target"
for item in rtl tb model tests design.json; do
  cp -r "$root/$item" "$target/"
done
rm -rf "$target/model/__pycache__"

# PATCHES
for patch_file in "$root"/eco/*.patch; do
  patch -p1 -s --forward --no-backup-if-mismatch -d "$target" -i "$patch_file"
done

# CASE FOLDER
# The bench runs from the project's root, so every run is pointed at the copy's cases.
cases=$(realpath -m -s --relative-to="$root" "$target/tests/cases")
"$python" - "$target/design.json" "$cases" <<'PYTHON'
import json
import sys

path, cases = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
design["bench"]["plusargs"] = [f"{entry} +cases={cases}/" for entry in design["bench"]["plusargs"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

# CASES
"$python" "$target/model/make_cases.py"
