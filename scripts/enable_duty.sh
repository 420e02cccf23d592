#!/bin/bash
# Usage: scripts/enable_duty.sh [NETLIST] [WORK_DIR]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/synth.v}
work=${2:-build/enable_duty}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
run_limit=900

fail() {
    echo "FAIL enable duty: $*"
    exit 1
}

for tool in verilator yosys python3 sed timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    tests/cases/workload_commands.hex; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
md5sum "$netlist" > "$work/netlist.md5"

# CELL MODELS
# Verilator leaves the delayed signals of $setuphold undriven, so a kit flop never sees its clock or data.
# The cells are compiled without their specify blocks and with every delayed_ wire read as its own pin.
sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/delayed_//g' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    > "$work/cells.v"
srams=()
for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
    [ -f "$kit/sg13g2_sram/verilog/$model.v" ] || fail "missing SRAM model $model"
    srams+=("$kit/sg13g2_sram/verilog/$model.v")
done

# GATES AND THEIR BANKS
yosys -q -l "$work/netlist.log" -p "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; \
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib; \
    read_verilog $netlist; hierarchy -top puffin_ptr; write_json $work/netlist.json" > /dev/null 2>&1 ||
    fail "yosys could not read $netlist, see $work/netlist.log"

# BUILD
timeout $run_limit verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module puffin_ptr_tb -Mdir "$work/obj" \
    rtl/puffin_pkg.sv tb/puffin_ptr_tb.sv scripts/enable_duty_counter.sv scripts/pixel_load_counter.sv \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/cells.v" "${srams[@]}" "$netlist" \
    > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"

# WINDOW
# The workload's second frame is the window of sign-off's power, and the bench prints its bounds.
timeout $run_limit "$work/obj/Vpuffin_ptr_tb" +test=workload > "$work/window.log" 2>&1 ||
    fail "the first run stopped, see $work/window.log"
grep -q '^BENCH PASS$' "$work/window.log" || fail "the bench fails on $netlist, see $work/window.log"
from_ns=$(awk '$1 == "FIGURE" && $2 == "workload_start_ns" { print $3 }' "$work/window.log")
to_ns=$(awk '$1 == "FIGURE" && $2 == "workload_end_ns" { print $3 }' "$work/window.log")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the bench gave no workload window, see $work/window.log"
echo "$from_ns $to_ns" > "$work/window.txt"

# COUNTS
timeout $run_limit "$work/obj/Vpuffin_ptr_tb" +test=workload +duty_from_ns=$from_ns +duty_to_ns=$to_ns \
    > "$work/counts.log" 2>&1 || fail "the counting run stopped, see $work/counts.log"
grep -q '^BENCH PASS$' "$work/counts.log" || fail "the bench fails on the counting run, see $work/counts.log"
python3 scripts/clock_gate_banks.py --json "$work/netlist.json" --counts "$work/counts.log" \
    --from-ns "$from_ns" --to-ns "$to_ns" --out "$work/enable_duty.tsv" --members "$work/bank_flops.tsv" ||
    fail "no bank table"
awk '$1 == "LOADS" && $2 == "puffin_ptr_tb.dut.u_pixel_load_counter" && NF == 4 { print $3, $4 }' "$work/counts.log" \
    > "$work/pixel_loads.txt"
[ "$(wc -w < "$work/pixel_loads.txt")" = 2 ] || fail "no single pixel port count in $work/counts.log"
echo "window $from_ns to $to_ns ns, netlist $(cut -d' ' -f1 "$work/netlist.md5")"
echo "PASS enable duty: $work/enable_duty.tsv"
