#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_x.sh [--drop-reset]"
drop_reset=0
case "${1:-}" in
  "") ;;
  --drop-reset) drop_reset=1 ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

fail() {
  echo "$1"
  echo "RESET-X FAIL"
  exit 1
}

# TOOLS AND MODELS
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on the PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
)
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${libs[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

[ -d build/ ] || mkdir -p "$(readlink -m build)"
work=build/reset_x
mkdir -p "$work"
listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
mapfile -t rtl <<< "$listed"
[ -n "$listed" ] || fail "design.json lists no RTL"

# BROKEN COPY
# The reset of valid_s8 is dropped, so res_valid takes an X at the first edge after release.
if [ "$drop_reset" -eq 1 ]; then
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  target=$work/rtl/vid_decompose.sv
  before=$(grep -c "valid_s8 <= 1'b0;" "$target")
  sed -i "/^ *valid_s8 <= 1'b0;$/d" "$target"
  after=$(grep -c "valid_s8 <= 1'b0;" "$target")
  [ "$before" -eq 1 ] && [ "$after" -eq 0 ] || fail "the reset of valid_s8 was not found exactly once in $target"
  rtl=("${rtl[@]/#rtl\//$work/rtl/}")
  echo "NOTE: running on $work/rtl with the reset of valid_s8 removed"
fi

# ELABORATION
# Icarus 13 rejects some selects in this RTL and aborts on others, so slang, the synthesis
# front end, elaborates it first. Its muxes turn an unknown select into X where an if in the
# RTL would take the else branch, which makes this run stricter than an RTL simulation.
start=$SECONDS
elaborated=$work/shandur_vid_elab.v
script="read_liberty -lib ${libs[*]}; read_slang ${rtl[*]} --top shandur_vid --ignore-assertions; proc; bwmuxmap; check -assert; write_verilog -noattr $elaborated.body"
yosys -q -l "$work/elaborate.log" -p "$script" >/dev/null || fail "elaboration failed, see $work/elaborate.log"
{ echo '`timescale 1ns / 1ps'; cat "$elaborated.body"; } > "$elaborated"
rm -f "$elaborated.body"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$work/reset_x.vvp" tb/reset_x_tb.sv "$elaborated" "${models[@]}" \
  > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"
timeout 300 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
code=$?
cat "$work/run.log"
[ "$code" -eq 0 ] || fail "vvp ended with $code"
verdict=$(grep -E '^RESET-X (PASS|FAIL)' "$work/run.log" | tail -n 1)
echo "NOTE: elaboration and simulation took $((SECONDS - start)) s"
[ -n "$verdict" ] || fail "the run printed no verdict"
[ "$verdict" = "RESET-X PASS" ] || exit 1
