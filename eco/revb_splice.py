"""Splices the rerouted nets of revision B into its patched DEF.

Usage: revb_splice.py PATCHED_DEF ROUTED_DEF NET_LIST SPLICED_DEF

The NETS entries of the listed nets come from the routing session's DEF. Every other line is the
patched DEF's, and the result is read back to show it.
"""

import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def fail(message):
    sys.exit(f"revb_splice: {message}")


def sections(path):
    """Return the text ahead of NETS, the NETS entries by name in file order, and the text after."""
    with open(path) as file:
        lines = file.read().split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line)]
    ends = [i for i, line in enumerate(lines) if line == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single NETS section")
    entries = {}
    name = None
    for line in lines[starts[0] + 1:ends[0]]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            if name in entries:
                fail(f"{path} lists net {name} twice")
            entries[name] = [line]
        elif name is not None and line.startswith("      "):
            entries[name].append(line)
        else:
            fail(f"{path}: line outside a net entry in NETS: {line[:80]}")
    for name, entry in entries.items():
        if not entry[-1].endswith(";"):
            fail(f"{path}: the entry of {name} does not end with ';'")
    count = int(lines[starts[0]].split()[1])
    if count != len(entries):
        fail(f"{path} declares {count} nets and holds {len(entries)}")
    head = "\n".join(lines[:starts[0] + 1])
    tail = "\n".join(lines[ends[0]:])
    return head, {name: "\n".join(entry) for name, entry in entries.items()}, tail


def connections(entry):
    """The entry without its routing: name, pins and properties."""
    text = entry.split("\n      + ROUTED", 1)[0]
    return text[:-2] if text.endswith(" ;") else text


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;$.*?^END {keyword}$", text, re.M | re.S)
    if not match:
        fail(f"no {keyword} section")
    return match.group(0)


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[2])
    patched_path, routed_path, list_path, spliced_path = sys.argv[1:]
    with open(list_path) as file:
        listed = [line.strip() for line in file if line.strip()]
    if not listed or len(set(listed)) != len(listed):
        fail(f"{list_path} is empty or names a net twice")

    patched_head, patched, patched_tail = sections(patched_path)
    routed_head, routed, _ = sections(routed_path)

    # The routing session may change wires only, never the placement, the pins or the fill.
    for keyword in ("COMPONENTS", "PINS"):
        if section(patched_head, keyword) != section(routed_head, keyword):
            fail(f"the {keyword} of {routed_path} differ from the patched DEF")

    spliced = dict(patched)
    for name in listed:
        if name not in patched:
            fail(f"{name} is not a net of {patched_path}")
        if name not in routed:
            fail(f"{name} is not a regular net of {routed_path}")
        if connections(routed[name]) != connections(patched[name]):
            fail(f"the pins or properties of {name} differ between the two DEFs")
        if "+ ROUTED" not in routed[name]:
            fail(f"{name} has no routing in {routed_path}")
        spliced[name] = routed[name]

    text = patched_head + "\n" + "\n".join(spliced.values()) + "\n" + patched_tail
    with open(spliced_path, "w") as file:
        file.write(text)

    # Read the result back: every net outside the list must be the patched DEF's, byte for byte.
    head, result, tail = sections(spliced_path)
    if head != patched_head or tail != patched_tail:
        fail(f"{spliced_path} differs from the patched DEF outside NETS")
    if list(result) != list(patched):
        fail(f"{spliced_path} does not hold the patched DEF's nets in their order")
    listed_set = set(listed)
    changed = [name for name in result if name not in listed_set and result[name] != patched[name]]
    if changed:
        fail(f"{len(changed)} nets outside the list changed, {changed[:5]}")
    kept = len(result) - len(listed)
    print(f"revb_splice: {len(listed)} nets spliced from {routed_path}, {kept} kept byte for byte")


main()
