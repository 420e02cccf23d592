#!/usr/bin/env bash
# Runs the kit's antenna deck in a stricter form on a GDS, and lists every gate over a limit.
#
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR
#
# The kit's deck takes a net with a diode of over 0.16 um2 anywhere on it as protected at every
# layer, so a gate whose driver joins its wires only through a higher metal passes there. The copy
# written to OUTDIR counts a diode only at the layers that already join it, and so does not pass
# those gates: each edit below is checked, and the copy is made at run time outside the repository.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: antenna_strict.sh GDS TOPCELL OUTDIR" >&2
    exit 2
fi
gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$gds" || { echo "FAIL antenna: no GDS at $gds" >&2; exit 1; }
test -f "$decks/antenna.drc" || { echo "FAIL antenna: no deck at $decks/antenna.drc" >&2; exit 1; }

mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"

# Each edit must have taken, or the copy would be the kit's deck under another name.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    if [ "$(grep -cF -- "$pattern" "$out/antenna_strict.drc")" -ne 1 ]; then
        echo "FAIL antenna: the strict deck lacks: $pattern (the kit's deck has changed)" >&2
        exit 1
    fi
done

start=$(date +%s)
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "FAIL antenna: klayout stopped" >&2; exit 1; }
echo "antenna: strict deck on $gds in $(( $(date +%s) - start )) s, log in $out/antenna.log"
python3 "$(dirname "$0")/antenna_strict.py" "$out/antenna.lyrdb" "$top"
