#!/usr/bin/env python3
import re
import sys

EXPECTED = {(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
LINE = re.compile(r"^final (\w+) (\w+): setup WNS (-?[\d.]+) TNS (-?[\d.]+), hold WNS (-?[\d.]+) TNS (-?[\d.]+)$")


def main(path):
    found = {}
    failures = []
    with open(path) as report:
        for text in report:
            text = text.rstrip("\n")
            match = LINE.match(text)
            if not match:
                failures.append(f"unparsed line: {text!r}")
                continue
            mode, corner, setup, _, hold, _ = match.groups()
            found[(mode, corner)] = (float(setup), float(hold))
    for mode, corner in sorted(EXPECTED - set(found)):
        failures.append(f"no line for {mode} at {corner}")
    for (mode, corner), (setup, hold) in sorted(found.items()):
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                failures.append(f"{kind} {mode} {corner}: {slack:.3f} ns")
            print(f"{kind:5} {mode:5} {corner:4} {slack:7.3f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS no negative setup or hold slack in the flow's final timing ({path})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_flow_timing.py FINAL_TIMING")
    sys.exit(main(sys.argv[1]))
