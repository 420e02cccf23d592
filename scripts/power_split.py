#!/usr/bin/env python3
# Usage: power_split.py --signoff SIGNOFF_DIR --db FINAL.odb --out DIR
#        power_split.py --compare BEFORE_SIGNOFF BEFORE_DB AFTER_SIGNOFF AFTER_DB --out DIR [--labels BEFORE AFTER]
import argparse
import collections
import json
import math
import os
import re
import statistics
import subprocess
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock tree", "clock gates", "flip-flops", "combinational", "SRAMs", "ties and fill"]
UNITS = ["lane", "configuration", "shader", "ingress FIFO", "ray setup", "reorder buffer", "tile writer",
         "banks", "rest"]
UNIT_PREFIX = [
    (re.compile(r"^lane\[\d+\]$"), "lane"),
    (re.compile(r"^u_config$"), "configuration"),
    (re.compile(r"^u_shader$"), "shader"),
    (re.compile(r"^u_ingress_fifo$"), "ingress FIFO"),
    (re.compile(r"^u_ray_setup$"), "ray setup"),
    (re.compile(r"^u_reorder_buffer$"), "reorder buffer"),
    (re.compile(r"^u_tile_writer$"), "tile writer"),
    (re.compile(r"^u_(elev|albedo)_bank\d$"), "banks"),
    (re.compile(r"^u_(packet_parser|frame_control|bank_arbiter|pixel_port|reset_control)$"), "rest"),
]
GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
FILL_CELL = re.compile(r"^sg13g2_(tiehi|tielo|fill_\d+|decap_\d+|antennanp)$")
HELPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_members.tcl")
GROUP_TITLES = {"clock tree": "Clock tree buffers", "clock gates": "Clock gates", "flip-flops": "Flip-flops",
                "combinational": "Combinational logic", "SRAMs": "SRAMs", "ties and fill": "Ties, fill, diodes"}
UNIT_TITLES = {"lane": "Lane", "configuration": "Configuration", "shader": "Shader", "ingress FIFO": "Ingress FIFO",
               "ray setup": "Ray setup", "reorder buffer": "Reorder buffer", "tile writer": "Tile writer",
               "banks": "Banks", "rest": "Rest"}


def fail(text):
    print(f"FAIL power split: {text}")
    sys.exit(1)


# READING
def read_table(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number")
            values = (internal, switching, leakage, total)
            # Internal power can be slightly negative (antenna diodes), so only the sign of the total is held.
            if not name or not cell or any(not math.isfinite(value) for value in values) or total < -1e-12:
                fail(f"{path}:{number}: empty name, or a power that is not finite or a negative total")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total {total} is not the sum of its parts")
            if name in table:
                fail(f"{path}:{number}: instance {name} listed twice")
            table[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage}
    if not table:
        fail(f"{path} lists no instance")
    return table


def read_rows(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    # OpenDB escapes the brackets of hierarchical names, and the power table does not.
    return [line.replace("\\", "").split("\t") for line in lines[1:]]


def run_helper(db, out):
    members = os.path.join(out, "clock_tree_members.tsv")
    nets = os.path.join(out, "nets.tsv")
    environment = dict(os.environ, FLOW_DB=db, MEMBERS_OUT=members, NETS_OUT=nets)
    log = os.path.join(out, "clock_tree_members.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", HELPER], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"OpenROAD did not run: {error}")
    if result.returncode != 0 or "FAIL" in open(log).read():
        fail(f"clock tree walk failed, see {log}")
    return members, nets


# UNITS
def unit_of_name(name):
    head = name.split(".", 1)[0]
    if "." not in name:
        return None
    for pattern, unit in UNIT_PREFIX:
        if pattern.match(head):
            return unit
    return None


def vote(units):
    counts = collections.Counter(units)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


# Cells without a hierarchical name (Yosys numbers, repair buffers) take the unit of the cells that they
# drive, and where those are unknown too, of the cells that drive them.
def propagate_units(table, tree, nets, seeds):
    unit = dict(seeds)
    for name in table:
        if name in tree or name in unit:
            continue
        found = unit_of_name(name)
        if found:
            unit[name] = found
    loads = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    for fields in nets:
        if len(fields) < 2:
            fail(f"malformed net line: {fields}")
        driver = fields[1]
        for load in fields[2:]:
            if driver != "-":
                loads[driver].add(load)
                drivers[load].add(driver)
    unknown = [name for name in table if name not in unit and name not in tree]
    method = {name: "gate" if name in seeds else "name" for name in unit}
    for direction, neighbours in (("loads", loads), ("drivers", drivers)):
        while True:
            found = {}
            for name in unknown:
                if name in unit:
                    continue
                known = [unit[other] for other in neighbours.get(name, ()) if other in unit]
                if known:
                    found[name] = vote(known)
            if not found:
                break
            for name, value in found.items():
                unit[name] = value
                method[name] = direction
    for name in unknown:
        if name not in unit:
            unit[name] = "rest"
            method[name] = "none"
    return unit, method


def group_of(name, cell, tree):
    if name in tree and tree[name]["kind"] == "buffer":
        return "clock tree"
    if cell == GATE_CELL:
        return "clock gates"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if FILL_CELL.match(cell):
        return "ties and fill"
    return "combinational"


def signoff_power(signoff):
    path = os.path.join(signoff, "report.json")
    try:
        figure = json.load(open(path))["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no total power in {path}: {error}")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure) or figure <= 0.0:
        fail(f"the total power in {path} is {figure}")
    return figure


def split(signoff, db, out):
    instances = os.path.join(signoff, "power", "instances.tsv")
    reported_mw = signoff_power(signoff)
    if not os.path.isfile(db):
        fail(f"missing database {db}")
    os.makedirs(out, exist_ok=True)
    table = read_table(instances)
    members_path, nets_path = run_helper(db, out)

    # CLOCK TREE
    tree = {}
    sinks = []
    children = collections.defaultdict(list)
    member_header = ["kind", "instance", "cell", "clock", "parent", "gate", "pin"]
    for fields in read_rows(members_path, member_header):
        kind, name, cell, clock, parent, gate = fields[:6]
        if name not in table:
            fail(f"clock tree member {name} is not in {instances}: table and database differ")
        if table[name]["cell"] != cell:
            fail(f"{name} is {cell} in the database and {table[name]['cell']} in the table")
        if kind == "sink" and cell == "sg13g2_antennanp":
            continue
        if kind == "sink":
            if not (FLOP_CELL.match(cell) or SRAM_CELL.match(cell)):
                fail(f"clock sink {name}/{fields[6]} is a {cell}, neither a flop nor an SRAM")
            sinks.append({"instance": name, "cell": cell, "clock": clock, "parent": parent, "gate": gate})
        else:
            tree[name] = {"kind": kind, "cell": cell, "clock": clock, "parent": parent, "gate": gate}
        children[parent].append(name)
    flops = [name for name, row in table.items() if FLOP_CELL.match(row["cell"])]
    if len(sinks) != len(flops) + sum(1 for row in table.values() if SRAM_CELL.match(row["cell"])):
        fail(f"{len(sinks)} clock sinks, but the table holds {len(flops)} flops and the SRAMs")

    # A flop without a name behind one of the RTL's clock gates belongs to the gate's unit.
    seeds = {}
    for sink in sinks:
        if sink["gate"] != sink["clock"] and not unit_of_name(sink["instance"]):
            seeds[sink["instance"]] = unit_of_name(sink["gate"]) or "rest"
    nets = read_rows(nets_path, ["net", "driver", "loads"])
    unit, method = propagate_units(table, tree, nets, seeds)
    for name in (name for name, row in tree.items() if row["kind"] == "gate"):
        unit[name] = unit_of_name(name) or "rest"

    def power(name):
        row = table[name]
        return row["internal"] + row["switching"] + row["leakage"]

    # SINKS BELOW EACH TREE CELL
    below = {}

    def count_below(name):
        if name in below:
            return below[name]
        result = collections.Counter()
        for child in children.get(name, ()):
            if child in tree:
                result.update(count_below(child))
            else:
                result[unit[child]] += 1
        below[name] = result
        return result

    sys.setrecursionlimit(10000)
    for name in tree:
        count_below(name)

    # GROUPS AND UNITS
    groups = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "count": 0} for group in GROUPS}
    matrix = {unit_name: collections.Counter() for unit_name in UNITS}
    for name, row in table.items():
        group = group_of(name, row["cell"], tree)
        for part in ("internal", "switching", "leakage"):
            groups[group][part] += row[part]
        groups[group]["count"] += 1
        dynamic = row["internal"] + row["switching"]
        if group == "clock tree":
            total = sum(below[name].values())
            if not total:
                fail(f"clock buffer {name} has no sink below it")
            for unit_name, count in below[name].items():
                matrix[unit_name][group] += dynamic * count / total
                matrix[unit_name]["leakage"] += row["leakage"] * count / total
        else:
            matrix[unit[name]][group] += dynamic
            matrix[unit[name]]["leakage"] += row["leakage"]

    # CLOCK TREE BY GATE
    by_gate = collections.OrderedDict()
    for name, row in sorted(tree.items(), key=lambda item: item[0]):
        if row["kind"] != "buffer":
            continue
        entry = by_gate.setdefault(row["gate"], {"buffers": 0, "power": 0.0, "sinks": 0})
        entry["buffers"] += 1
        entry["power"] += power(name)
    for sink in sinks:
        by_gate.setdefault(sink["gate"], {"buffers": 0, "power": 0.0, "sinks": 0})["sinks"] += 1
    for name, row in tree.items():
        if row["kind"] == "gate":
            by_gate[name]["gate_power"] = power(name)
            by_gate[name]["unit"] = unit[name]

    # PER SINK
    # The leaf share is the power of the cell that drives the sink, divided over that cell's loads. The path
    # share adds every tree cell above the sink, each divided over all the sinks below it.
    def path_share(name):
        total = 0.0
        parent = name
        while parent in tree:
            if tree[parent]["kind"] == "buffer":
                total += power(parent) / sum(below[parent].values())
            parent = tree[parent]["parent"]
        return total

    sink_rows = []
    for sink in sinks:
        parent = sink["parent"]
        leaf = power(parent) / len(children[parent]) if parent in tree and tree[parent]["kind"] == "buffer" else 0.0
        row = table[sink["instance"]]
        sink_rows.append([sink["instance"], sink["cell"], unit[sink["instance"]], sink["clock"], sink["gate"], parent,
                          len(children[parent]), leaf, path_share(parent), row["internal"], row["switching"],
                          row["leakage"]])

    # IDLE FLOPS
    # A flop on a free leaf whose output never switches spends its internal power on the clock pin alone.
    clock_pin = {}
    for clock in ("core_clk", "fabric_clk"):
        for cell in sorted({row["cell"] for row in table.values() if FLOP_CELL.match(row["cell"])}):
            values = [table[sink["instance"]]["internal"] for sink in sinks
                      if sink["cell"] == cell and sink["gate"] == sink["clock"] == clock
                      and table[sink["instance"]]["switching"] == 0.0 and table[sink["instance"]]["internal"] > 0.0]
            if len(values) >= 5:
                clock_pin[f"{cell} {clock}"] = {"flops": len(values), "median_w": statistics.median(values)}
        if f"sg13g2_sdfrbpq_1 {clock}" not in clock_pin:
            fail(f"too few idle sg13g2_sdfrbpq_1 flops on free {clock} leaves to give a clock pin power")

    # REPORT
    total = sum(sum(group[part] for part in ("internal", "switching", "leakage")) for group in groups.values())
    # The split must add up to the total that sign-off reports.
    if abs(total * 1e3 - reported_mw) > 0.005:
        fail(f"the instance table adds up to {total * 1e3:.3f} mW, the sign-off report gives {reported_mw:.3f} mW")
    result = {
        "instances": os.path.abspath(instances),
        "db": os.path.abspath(db),
        "total_w": total,
        "groups": groups,
        "units": {unit_name: dict(matrix[unit_name]) for unit_name in UNITS},
        "unit_method": dict(collections.Counter(method[name] for name in method
                                                if not FILL_CELL.match(table[name]["cell"]))),
        "clock_tree_by_gate": by_gate,
        "clock_pin": clock_pin,
        "gates": {name: {"internal_w": table[name]["internal"], "switching_w": table[name]["switching"],
                         "leakage_w": table[name]["leakage"]}
                  for name, row in tree.items() if row["kind"] == "gate"},
    }
    with open(os.path.join(out, "power_split.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.join(out, "clock_sinks.tsv"), "w") as handle:
        handle.write("instance\tcell\tunit\tclock\tgate\tleaf\tleaf_loads\tleaf_share_w\tpath_share_w"
                     "\tinternal_w\tswitching_w\tleakage_w\n")
        for row in sink_rows:
            handle.write("\t".join(f"{value:.6e}" if isinstance(value, float) else str(value) for value in row) + "\n")

    milli = 1e3
    print(f"Power by group, {total * milli:.2f} mW in all (mW)")
    print(f"{'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s}")
    for group in GROUPS:
        row = groups[group]
        print(f"{group:16s} {row['count']:7d} {row['internal'] * milli:9.3f} {row['switching'] * milli:9.3f} "
              f"{row['leakage'] * milli:9.3f}")
    print()
    columns = GROUPS[:-1] + ["leakage"]
    print("Power by unit and group (mW)")
    print(f"{'unit':16s}" + "".join(f" {column[:11]:>11s}" for column in columns) + f" {'total':>9s}")
    for unit_name in UNITS:
        row = matrix[unit_name]
        print(f"{unit_name:16s}" + "".join(f" {row[column] * milli:11.3f}" for column in columns)
              + f" {sum(row.values()) * milli:9.3f}")
    print()
    print("Clock tree below each gate (mW)")
    for gate, entry in by_gate.items():
        print(f"{gate:36s} {entry['buffers']:5d} buffers {entry['power'] * milli:8.3f} {entry['sinks']:6d} sinks"
              + (f", gate {entry['gate_power'] * milli:.4f}" if "gate_power" in entry else ""))
    print()
    for cell, entry in clock_pin.items():
        print(f"clock pin of an idle {cell}: {entry['median_w'] * 1e6:.3f} uW (median of {entry['flops']})")
    print("units from " + ", ".join(f"{key} {value}" for key, value in sorted(result["unit_method"].items())))
    matched = sum(sum(row.values()) for row in matrix.values())
    if abs(matched - total) > 1e-9 + 1e-9 * total:
        fail(f"units hold {matched} W against {total} W in the groups")
    print(f"PASS power split: {out}/power_split.json")
    return result


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def milli(value):
    return f"{abs(value) * 1e3:.2f}" if abs(value) < 5e-6 else f"{value * 1e3:.2f}"


def changes(before, after):
    change = after - before
    relative = f"{change / before * 100:+.1f}%" if before > 5e-6 else ""
    return [milli(before), milli(after), f"{change * 1e3:+.2f}" if abs(change) >= 5e-6 else "0.00", relative]


# BEFORE AND AFTER
def compare(runs, labels, out):
    results = []
    for (signoff, db), name in zip(runs, ("before", "after")):
        print(f"{name}: {signoff}, {db}")
        results.append(split(signoff, db, os.path.join(out, name)))
    before, after = results
    power_columns = [f"{labels[0]} (mW)", f"{labels[1]} (mW)", "Change (mW)", "Change"]

    rows = []
    for group in GROUPS:
        entries = [result["groups"][group] for result in results]
        totals = [entry["internal"] + entry["switching"] + entry["leakage"] for entry in entries]
        rows.append([GROUP_TITLES[group]] + [f"{entry['count']:,}" for entry in entries] + changes(*totals))
    cells = [sum(entry["count"] for entry in result["groups"].values()) for result in results]
    rows.append(["Total"] + [f"{count:,}" for count in cells] + changes(before["total_w"], after["total_w"]))
    lines = [".. Generated by scripts/power_split.py --compare from two sign-off power tables,",
             f"   {labels[0]} and {labels[1]}.", ""]
    lines += list_table(["Group", f"Cells ({labels[0]})", f"Cells ({labels[1]})"] + power_columns, rows)

    rows = []
    for unit in UNITS:
        rows.append([UNIT_TITLES[unit]] + changes(*(sum(result["units"][unit].values()) for result in results)))
    rows.append(["Total"] + changes(before["total_w"], after["total_w"]))
    lines += list_table(["Unit"] + power_columns, rows)

    path = os.path.join(out, "compare.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"{labels[0]} {before['total_w'] * 1e3:.2f} mW, {labels[1]} {after['total_w'] * 1e3:.2f} mW, "
          f"change {(after['total_w'] - before['total_w']) * 1e3:+.2f} mW")
    print(f"PASS power compare: {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off output folder")
    parser.add_argument("--db", help="routed database that the sign-off ran on")
    parser.add_argument("--compare", nargs=4, metavar=("BEFORE_SIGNOFF", "BEFORE_DB", "AFTER_SIGNOFF", "AFTER_DB"))
    parser.add_argument("--labels", nargs=2, default=["Release 1.1", "Release 1.2"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.compare:
        if args.signoff or args.db:
            parser.error("--compare takes its own sign-off folders and databases")
        compare([args.compare[0:2], args.compare[2:4]], args.labels, args.out)
    elif args.signoff and args.db:
        split(args.signoff, args.db, args.out)
    else:
        parser.error("give --signoff and --db, or --compare")


if __name__ == "__main__":
    main()
