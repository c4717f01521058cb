#!/usr/bin/env bash
# The handshake assertions of the APB crossing, each shown to fail on a mutant of its own.
#
# The RTL is built with Verilator, assertions on, and run on the bench's APB test; it must pass.
# Each patch in tests/cases/mutants names the assertion that must stop it ("# expect: NAME");
# the script applies it to a copy of the RTL, builds and runs that copy, and fails if the run
# passes or stops on any other assertion. The kit's clock gate is modelled in
# tb/clock_gate_model.sv, since Verilator does not read the kit's cell models.
#
#   scripts/assertion_mutants.sh [--mutants DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/assertion_mutants.sh [--mutants DIR]"
mutants=tests/cases/mutants
case "${1:-}" in
  "") ;;
  --mutants) [ -n "${2:-}" ] || { echo "$usage" >&2; exit 2; }; mutants=$2 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
jobs=${VERILATOR_JOBS:-4}
test_args=(+test=apb)

fail() {
  echo "$1"
  echo "ASSERTION MUTANTS FAIL"
  exit 1
}

# TOOLS AND MODELS
for tool in python3 verilator patch timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on the PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "tb/clock_gate_model.sv"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
shopt -s nullglob
patches=("$mutants"/*.patch)
[ "${#patches[@]}" -gt 0 ] || fail "no mutant in $mutants"

listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
mapfile -t rtl <<< "$listed"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "design.json has no bench"

[ -d build/ ] || mkdir -p "$(readlink -m build)"
root=$PWD
work=$(realpath -m build/assertion_mutants)
rm -rf "$work"
mkdir -p "$work"

# $1 names a copy of the RTL under $work; builds it and runs the APB test, output in run.log
# and exit status in $status
run_copy() {
  local copy=$work/$1
  (cd "$copy" && verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module shandur_vid_tb --timescale 1ns/1ps "${models[@]}" "${rtl[@]}" $bench \
      -o sim > build.log 2>&1) || fail "Verilator failed on $1, see $copy/build.log"
  (cd "$copy" && timeout 600 obj_dir/sim "${test_args[@]}" +cases="$root/tests/cases/" > run.log 2>&1)
  status=$?
}

make_copy() {
  mkdir -p "$work/$1"
  cp -r rtl tb "$work/$1/"
}

# UNCHANGED RTL
make_copy unchanged
run_copy unchanged
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$work/unchanged/run.log" \
    || grep -q "Assertion failed" "$work/unchanged/run.log"; then
  fail "the unchanged RTL does not pass the APB test (exit $status), see $work/unchanged/run.log"
fi
echo "unchanged RTL: BENCH PASS, no assertion failed"

# MUTANTS
failed=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  expect=$(sed -n 's/^# expect: *//p' "$patch_file")
  [ -n "$expect" ] || fail "$patch_file names no assertion (# expect: NAME)"
  make_copy "$name"
  patch -s -d "$work/$name" -p1 < "$patch_file" || fail "$patch_file does not apply"
  run_copy "$name"
  fired=$(grep -o "Assertion failed in [^:]*" "$work/$name/run.log" | head -1 | sed 's/.*\.//')
  if [ -z "$fired" ]; then
    echo "mutant $name: SURVIVED (exit $status, no assertion failed; expected $expect)"
    failed=$((failed + 1))
  elif [ "$fired" != "$expect" ]; then
    echo "mutant $name: stopped by $fired, not by $expect"
    failed=$((failed + 1))
  else
    echo "mutant $name: stopped by $fired"
  fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#patches[@]} mutants not stopped by their assertion"
echo "ASSERTION MUTANTS PASS (${#patches[@]} mutants)"
