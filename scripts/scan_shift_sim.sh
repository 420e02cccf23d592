#!/bin/sh
# Usage: scripts/scan_shift_sim.sh [NETLIST] [CHAIN_REPORT] [WORK_DIR]
netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/scan_chains.txt}
work=${3:-build/scan_sim}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL scan shift: $*"
    exit 1
}

for file in "$netlist" "$chains"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# CELL MODELS
# Yosys turns the Liberty functions into models. The clock gate has none there and has its own model.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"
yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/macros.v" \
    > "$work/macros.log" 2>&1 || fail "macro models, see $work/macros.log"

# CHAIN LENGTHS
lengths=$(awk '/^chain / { printf "+length%d=%d ", $2, $4 }' "$chains")
[ "$(echo $lengths | wc -w)" -eq 8 ] || fail "$chains does not give eight chains"

# BUILD AND RUN
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_shift_tb \
    -Mdir "$work/obj" scripts/scan_shift_tb.sv scripts/clock_gate_model.v "$work/cells.v" "$work/macros.v" "$netlist" \
    > "$work/build.log" 2>&1 || fail "Verilator build, see $work/build.log"
"$work/obj/Vscan_shift_tb" $lengths > "$work/run.log" 2>&1 || fail "simulation stopped, see $work/run.log"
cat "$work/run.log"
grep -q '^PASS' "$work/run.log" || fail "see $work/run.log"
