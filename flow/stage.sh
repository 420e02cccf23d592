#!/bin/sh
# Usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
name=$1
output=$2
shift 2
inputs=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "$name: missing input $file" >&2
        exit 1
    fi
done

# The stamp holds the hash of the command and of every input's name and content, then the output's hash.
# Dates are not used, because build/ may be refilled with older files.
mkdir -p "$FLOW_OUT/logs"
stamp=$FLOW_OUT/$name.stamp
log=$FLOW_OUT/logs/$name.log
input_hash=$( { echo "$*"; for file in $inputs; do echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ]; then
    output_hash=$(sha256sum "$output" | cut -d' ' -f1)
    if [ "$(cat "$stamp")" = "$(printf '%s\n%s' "$input_hash" "$output_hash")" ]; then
        echo "$name: up to date"
        exit 0
    fi
fi

rm -f "$stamp"
start=$(date +%s)
echo "$name: running, log in $log"
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: failed after $(( $(date +%s) - start )) s, see $log" >&2
    exit 1
fi

# Warnings of the timer (a constraint that matches nothing among them) and any error fail the stage.
if grep -E '^\[(ERROR|WARNING STA-)|^Error:' "$log" >&2; then
    echo "$name: timer warnings or errors in $log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$name: $output was not written" >&2
    exit 1
fi
printf '%s\n%s' "$input_hash" "$(sha256sum "$output" | cut -d' ' -f1)" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
