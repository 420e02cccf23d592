#!/bin/bash
# Usage: scripts/reset_xcheck.sh [RTL files]   (default: the RTL files of design.json)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${XCHECK_OUT:-build/reset_xcheck}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in python3 yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ $# -gt 0 ]; then
  files=("$@")
else
  mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))") ||
    fail "design.json gives no RTL files"
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# ELABORATE
# Icarus stops on the RTL's loop-indexed writes into packed struct arrays, so it simulates the
# design as Yosys elaborates it, before any optimization that could hide an unknown.
cat > "$out/elaborate.ys" << EOF
read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_slang -D FUNCTIONAL --top puffin_ptr --ignore-assertions ${files[*]}
hierarchy -check -top puffin_ptr
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/puffin_ptr_elaborated.v
EOF
TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/elaborate.ys" > /dev/null 2>&1 ||
  fail "yosys could not elaborate the RTL, see $out/yosys.log"

# SIMULATE
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/xcheck.vvp" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$out/puffin_ptr_elaborated.v" scripts/reset_xcheck_tb.v > "$out/iverilog.log" 2>&1 ||
  fail "iverilog could not build the simulation, see $out/iverilog.log"
vvp -n "$out/xcheck.vvp" > "$out/vvp.log" 2>&1 || fail "the simulation did not finish, see $out/vvp.log"

# VERDICT
grep "XCHECK FAIL" "$out/vvp.log" | head -5
if grep -q "XCHECK FAIL" "$out/vvp.log" || ! grep -q "^XCHECK PASS$" "$out/vvp.log"; then
  fail "a control output is unknown after reset, see $out/vvp.log"
fi
echo "XCHECK PASS: in_ready, pix_valid and scan_out are known in reset and for 200 core cycles after it"
