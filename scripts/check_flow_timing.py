#!/usr/bin/env python3
import re
import sys

EXPECTED = {(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
LINE = re.compile(r"^final (\w+) (\w+): setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+)$")
GATING = re.compile(r"^final (\w+) (\w+): clock gating setup WNS (-?[\d.]+), hold WNS (-?[\d.]+)$")


def main(path):
    found = {}
    gating = {}
    failures = []
    with open(path) as report:
        for text in report:
            text = text.rstrip("\n")
            match = LINE.match(text)
            if match:
                mode, corner, setup, _, hold, _ = match.groups()
                found[(mode, corner)] = (float(setup), float(hold))
                continue
            match = GATING.match(text)
            if match:
                mode, corner, setup, hold = match.groups()
                gating[(mode, corner)] = (float(setup), float(hold))
                continue
            failures.append(f"unparsed line: {text!r}")
    for mode, corner in sorted(EXPECTED - set(found)):
        failures.append(f"no line for {mode} at {corner}")
    for mode, corner in sorted(EXPECTED - set(gating)):
        failures.append(f"no clock gating line for {mode} at {corner}")
    rows = [(kind, key, slack) for key, pair in found.items() for kind, slack in zip(("setup", "hold"), pair)]
    rows += [(f"gating {kind}", key, slack) for key, pair in gating.items() for kind, slack in zip(("setup", "hold"), pair)]
    for kind, (mode, corner), slack in sorted(rows, key=lambda row: (row[1], row[0])):
        if slack < 0:
            failures.append(f"{kind} {mode} {corner}: {slack:.3f} ns")
        print(f"{kind:12} {mode:5} {corner:4} {slack:7.3f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS no negative setup, hold or clock gating slack in the flow's final timing ({path})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_flow_timing.py FINAL_TIMING")
    sys.exit(main(sys.argv[1]))
