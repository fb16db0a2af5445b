#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_four_state.sh    Icarus four-state run of the slice after reset
# ----------------------------------------------------------------------
# Usage: check_four_state.sh OUT_DIR [RTL_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
rtl=${2:-$root/rtl}
mkdir -p "$out"

files=$(python3 -c "import json,sys; d=json.load(open('$root/design.json')); print(' '.join(d['files']))")
sources=()
for file in $files; do
  sources+=("$rtl/$(basename "$file")")
done

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -I "$root/tests/cases" \
  "$root/tests/cases/four_state_tb.sv" "$root/tb/fakeram7_256x256.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" \
  "${sources[@]}" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOUR-STATE FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || true
tail -5 "$out/run.log"
grep -q '^FOUR-STATE PASS' "$out/run.log"
