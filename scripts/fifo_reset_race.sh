#!/bin/bash
# Usage: scripts/fifo_reset_race.sh [RTL files]   (default: the reset control, the FIFO and their synchronizers)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RACE_OUT:-build/fifo_reset_race}
bench=tests/fifo_reset_race_tb.sv

fail() {
  echo "FIFO RACE FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

if [ $# -gt 0 ]; then
  files=("$@")
else
  files=(rtl/puffin_sync.sv rtl/puffin_sync_free.sv rtl/puffin_reset_control.sv rtl/puffin_ingress_fifo.sv)
fi
for file in "${files[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# BUILD
# Verilator keeps the harness's delays with --timing, so the lag stays in the simulation.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module fifo_reset_race_tb --Mdir "$out/obj" -o race "${files[@]}" "$bench" \
  > "$out/verilator.log" 2>&1 || fail "verilator could not build the simulation, see $out/verilator.log"

# SIMULATE
"$out/obj/race" > "$out/race.log" 2>&1
status=$?

# VERDICT
grep "^case \|FIFO RACE FAIL\|reset: \|cases run\|%Error" "$out/race.log"
verdict=$(grep "^FIFO RACE PASS" "$out/race.log")
if [ $status -ne 0 ] || [ -z "$verdict" ] || grep -q "FIFO RACE FAIL" "$out/race.log"; then
  fail "see $out/race.log"
fi
echo "$verdict"
