#!/usr/bin/env bash
# Usage: timing_split.sh FLOW_DIR SIGNOFF_DIR [SIGNOFF_0P1P3_DIR] OUT_DIR
set -euo pipefail

if [ $# -eq 3 ]; then
    flow=$1 signoff=$2 signoff_old="" out=$3
elif [ $# -eq 4 ]; then
    flow=$1 signoff=$2 signoff_old=$3 out=$4
else
    echo "usage: timing_split.sh FLOW_DIR SIGNOFF_DIR [SIGNOFF_0P1P3_DIR] OUT_DIR" >&2
    exit 1
fi
for file in "$flow/final.odb" "$flow/final.spef" "$signoff/parasitics/slow_1p08V_125C.spef" \
    "$signoff/parasitics/fast_1p32V_m40C.spef"; do
    [ -f "$file" ] || { echo "FAIL timing split: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"

# ENDPOINTS
# The worst setup, recovery and hold endpoints of sign-off on revision 0.1.4 of the kit's Liberty.
func_endpoints=${SPLIT_FUNC_ENDPOINTS:-'max lane[0].u_lane.s4_difference_xy[7]$_DFF_P_/D min u_config.sun[79]$_DFFE_PN0P_/SCD min u_config.staging[1][41]$_DFFE_PP_/SCD'}
shift_endpoints=${SPLIT_SHIFT_ENDPOINTS:-'max u_reorder_buffer.head_select[12]$_DFFE_PN0P_/RESET_B min u_config.sun[79]$_DFFE_PN0P_/SCD'}
declare -A corner_name=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

session() {
    local name=$1 mode=$2 corners=$3 kind=$4 liberty=$5 spef=$6 scale=$7
    local endpoints
    [ "$mode" = func ] && endpoints=$func_endpoints || endpoints=$shift_endpoints
    SPLIT_DB=$flow/final.odb SPLIT_MODE=$mode SPLIT_CORNERS=$corners SPLIT_SESSION=$kind SPLIT_LIBERTY=$liberty \
        SPLIT_SPEF=$spef SPLIT_CAP_SCALE=$scale SPLIT_ENDPOINTS=$endpoints SPLIT_OUT=$out/$name.txt \
        openroad -no_init -no_splash -threads 2 -exit scripts/timing_split.tcl > "$out/$name.log" 2>&1 ||
        { echo "FAIL timing split: session $name, see $out/$name.log" >&2; exit 1; }
    sed "s/^/$name /" "$out/$name.txt" >> "$out/slack.txt"
}

# SESSIONS
# a: the flow's final report; b: its extraction scaled per corner; b1: the same, one corner per session;
# c: sign-off's parasitics and session; d: the same on the flow platform's Liberty, revision 0.1.3.
rm -f "$out/slack.txt"
nominal="slow $flow/final.spef fast $flow/final.spef"
for mode in func shift; do
    session a_$mode $mode "slow fast" flow kit "$nominal" 0
    session b_$mode $mode "slow fast" flow kit "$nominal" 1
    rm -f "$out"/b_${mode}_*.spef
    for corner in slow fast; do
        session b1_${mode}_$corner $mode $corner flow kit "$nominal" 1
        rm -f "$out"/b1_${mode}_${corner}_*.spef
        spef="$corner $signoff/parasitics/${corner_name[$corner]}.spef"
        session c_${mode}_$corner $mode $corner signoff kit "$spef" 0
        session d_${mode}_$corner $mode $corner signoff platform "$spef" 0
    done
done

# SIGN-OFF'S OWN SLACK
for run in e "e_0p1p3"; do
    dir=$signoff
    [ $run = e ] || dir=$signoff_old
    [ -n "$dir" ] || continue
    for mode in func shift; do
        for corner in slow fast; do
            facts=$dir/timing/$mode/${corner_name[$corner]}/sta.tsv
            [ -f "$facts" ] || { echo "FAIL timing split: $facts is missing" >&2; exit 1; }
            awk -F'\t' -v run=$run -v mode=$mode -v corner=$corner '$1 == "slack" {
                print run, mode, corner, $2, $6, $5, $7 }' "$facts" >> "$out/slack.txt"
        done
    done
done

# TABLE
# One row for each endpoint and corner of the flow's sessions.
awk '
    { slack[$1 " " $2 " " $3 " " $4 " " $5] = $6 }
    $1 ~ /^a_/ { rows[++count] = $2 " " $3 " " $4 " " $5 }
    END {
        printf "%-5s %-6s %-4s %-60s %8s %8s %8s %8s %8s %8s %8s\n", "mode", "corner", "side", "endpoint", \
            "a", "b", "b1", "c", "d", "e", "e_0p1p3"
        split("a b b1 c d e e_0p1p3", runs, " ")
        for (row = 1; row <= count; row++) {
            split(rows[row], field, " ")
            mode = field[1]; corner = field[2]
            line = sprintf("%-5s %-6s %-4s %-60s", field[1], field[2], field[3], field[4])
            for (i = 1; i <= 7; i++) {
                name = runs[i]
                if (name == "a" || name == "b") name = name "_" mode
                if (name == "b1" || name == "c" || name == "d") name = name "_" mode "_" corner
                key = name " " rows[row]
                if (key in slack) {
                    line = line sprintf(" %8.4f", slack[key])
                } else {
                    line = line sprintf(" %8s", "-")
                    if (runs[i] != "e_0p1p3" || old != "") missing++
                }
            }
            print line
        }
        exit (missing > 0)
    }' old="$signoff_old" "$out/slack.txt" > "$out/table.txt" ||
    { cat "$out/table.txt"; echo "FAIL timing split: an endpoint has no slack in some session" >&2; exit 1; }
cat "$out/table.txt"
