#!/usr/bin/env python3
# Usage: clock_gate_banks.py --json NETLIST.json --counts RUN.log --from-ns T0 --to-ns T1 --out BANKS.tsv
#        [--members FLOPS.tsv]
import argparse
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df")
CLOCKS = ("core_clk", "fabric_clk")
COUNTER = "u_duty_counter"
BENCH_TOP = "puffin_ptr_tb.dut."


def fail(text):
    print(f"FAIL clock gate banks: {text}")
    sys.exit(1)


# Registers with a name from the RTL come first, in natural order, and cells that Yosys numbered last.
def natural_order(name):
    return [name.startswith("_")] + [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def plain(name):
    return name.lstrip("\\")


def register_name(cell_name):
    return plain(cell_name).split("$")[0]


def read_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    return modules[tops[0]]


def bank_table(top):
    # CLOCK SOURCES
    source = {}
    for clock in CLOCKS:
        port = top["ports"].get(clock)
        if port is None or len(port["bits"]) != 1:
            fail(f"no single-bit port {clock}")
        source[port["bits"][0]] = ("port", clock)
    gates = {}
    for name, cell in top["cells"].items():
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        for pin in ("CLK", "GATE", "GCLK", "SCE"):
            if len(pins.get(pin, [])) != 1:
                fail(f"gate {name} has no single connection on {pin}")
        gates[plain(name)] = pins
        source[pins["GCLK"][0]] = ("gate", plain(name))
    if not gates:
        fail(f"the netlist has no {GATE_CELL}")

    # LOADS OF EACH GATED CLOCK
    flops = {name: [] for name in gates}
    other_loads = {name: [] for name in gates}
    by_bit = {pins["GCLK"][0]: name for name, pins in gates.items()}
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                gate = by_bit.get(bit)
                if gate is None or plain(name) == gate:
                    continue
                if FLOP_CELL.match(cell["type"]) and pin == "CLK":
                    flops[gate].append(plain(name))
                elif not (cell["type"] == GATE_CELL and pin == "CLK"):
                    other_loads[gate].append(f"{plain(name)}/{pin}")

    # ROOT CLOCK AND PARENT GATE
    rows = {}
    for name, pins in gates.items():
        bit = pins["CLK"][0]
        if bit not in source:
            fail(f"the clock of gate {name} comes neither from a clock port nor from another gate")
        kind, parent = source[bit]
        seen = {name}
        root = parent
        while kind == "gate":
            if root in seen:
                fail(f"gate {name} sits in a loop of gates")
            seen.add(root)
            kind, root = source[gates[root]["CLK"][0]]
        if other_loads[name]:
            fail(f"gate {name} also clocks {', '.join(other_loads[name][:3])}")
        children = [other for other, pins in gates.items() if pins["CLK"][0] == gates[name]["GCLK"][0]]
        if not flops[name] and not children:
            fail(f"gate {name} clocks neither a flop nor another gate")
        registers = sorted(flops[name], key=natural_order)
        rows[name] = {
            "gate": name,
            "clock": root,
            "parent": parent,
            "width": len(flops[name]),
            "first_register": register_name(registers[0]) if registers else "",
            "flops": registers,
        }
    return rows


def read_counts(path, rows):
    counts = {}
    pattern = re.compile(r"^DUTY (\S+) (\d+) (\d+)$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith("DUTY "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        path_name = match.group(1)
        if not path_name.startswith(BENCH_TOP) or not path_name.endswith("." + COUNTER):
            fail(f"counter outside the design: {path_name}")
        gate = path_name[len(BENCH_TOP):-len(COUNTER) - 1]
        if gate in counts:
            fail(f"gate {gate} counted twice")
        counts[gate] = (int(match.group(2)), int(match.group(3)))
    missing = sorted(set(rows) - set(counts))
    extra = sorted(set(counts) - set(rows))
    if missing:
        fail(f"{len(missing)} gates without counts, first {missing[0]}")
    if extra:
        fail(f"{len(extra)} counts of unknown gates, first {extra[0]}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--members", help="flops of each gate, one line per flop")
    args = parser.parse_args()
    if not args.to_ns > args.from_ns >= 0.0:
        fail(f"empty window {args.from_ns} to {args.to_ns} ns")

    rows = bank_table(read_netlist(args.json))
    counts = read_counts(args.counts, rows)

    # ROOT CLOCK CYCLES
    # Every gate on a root clock must see the same count of its edges in the window.
    root_cycles = {}
    for name, row in rows.items():
        clock_edges, enabled_edges = counts[name]
        if enabled_edges > clock_edges:
            fail(f"gate {name} passed {enabled_edges} edges of {clock_edges}")
        if row["parent"] == row["clock"]:
            root_cycles.setdefault(row["clock"], set()).add(clock_edges)
    for clock, values in root_cycles.items():
        if len(values) != 1:
            fail(f"gates on {clock} saw different edge counts: {sorted(values)}")
    for name, row in rows.items():
        clock_edges = counts[name][0]
        root = next(iter(root_cycles[row["clock"]]))
        if root == 0 or clock_edges > root or (clock_edges == 0 and row["parent"] == row["clock"]):
            fail(f"gate {name} saw {clock_edges} clock edges in the window, its root {root}")

    with open(args.out, "w") as handle:
        # The duty counts against every cycle of the root clock. A gate below another gate can see no edge
        # at all in the window, and its duty is then 0.
        handle.write("gate\tclock\tparent\twidth\tclock_cycles\tenabled_cycles\troot_cycles\tduty\tfirst_register\n")
        for name in sorted(rows, key=lambda gate: (-rows[gate]["width"], gate)):
            row = rows[name]
            clock_edges, enabled_edges = counts[name]
            root = next(iter(root_cycles[row["clock"]]))
            handle.write(f"{name}\t{row['clock']}\t{row['parent']}\t{row['width']}\t{clock_edges}\t{enabled_edges}"
                         f"\t{root}\t{enabled_edges / root:.5f}\t{row['first_register']}\n")
    if args.members:
        with open(args.members, "w") as handle:
            handle.write("gate\tflop\n")
            for name in sorted(rows):
                for flop in rows[name]["flops"]:
                    handle.write(f"{name}\t{flop}\n")
    print(f"{len(rows)} clock gates, {sum(row['width'] for row in rows.values())} flops, written to {args.out}")


if __name__ == "__main__":
    main()
