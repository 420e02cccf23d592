#!/usr/bin/env python3
# Usage: gating_estimate.py --split DIR --duty DIR --trial-duty DIR --small-banks BANKS.tsv
#        --signoff-report REPORT.json --baseline-run NAME --target-mw N --out ESTIMATE.rst [--banks BANKS.tsv]
import argparse
import collections
import json
import os
import re
import sys
import textwrap

from power_split import GROUP_TITLES, UNIT_TITLES, UNITS, list_table, milli, unit_of_name

EXISTING_GATE = re.compile(r"\.u_cg\.u_cell$")
ENABLE_FLOP = re.compile(r"\$_(DFFE|DFFSRE|SDFFE|SDFFCE|ALDFFE)_")
FLOP_CELL = re.compile(r"^sg13g2_s?df")
PIXEL_PORT = "u_pixel_port."
DUTY_HEADER = ["gate", "clock", "parent", "width", "clock_cycles", "enabled_cycles", "root_cycles", "duty",
               "first_register"]
LISTED = 20
WIDTH = 100


def fail(text):
    print(f"FAIL gating estimate: {text}")
    sys.exit(1)


def read_tsv(path, header):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_words(path, count):
    try:
        words = open(path).read().split()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(words) < count:
        fail(f"{path} holds {len(words)} words, expected {count}")
    return words[:count]


def read_duty(folder):
    gates = read_tsv(os.path.join(folder, "enable_duty.tsv"), DUTY_HEADER)
    members = collections.defaultdict(list)
    for row in read_tsv(os.path.join(folder, "bank_flops.tsv"), ["gate", "flop"]):
        members[row["gate"]].append(row["flop"])
    for gate in gates:
        clock_cycles = int(gate["clock_cycles"])
        root_cycles = int(gate["root_cycles"])
        enabled = int(gate["enabled_cycles"])
        if not 0 <= enabled <= clock_cycles <= root_cycles or root_cycles == 0:
            fail(f"gate {gate['gate']} passed {enabled} of {clock_cycles} clock edges, {root_cycles} at the root")
        if len(members[gate["gate"]]) != int(gate["width"]):
            fail(f"gate {gate['gate']} has {len(members[gate['gate']])} flops listed against a width of "
                 f"{gate['width']} in {folder}")
    md5 = read_words(os.path.join(folder, "netlist.md5"), 1)[0]
    window = [float(word) for word in read_words(os.path.join(folder, "window.txt"), 2)]
    return gates, members, md5, window


def enable_flops(folder):
    path = os.path.join(folder, "netlist.json")
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    return [name.lstrip("\\") for name, cell in tops[0]["cells"].items()
            if FLOP_CELL.match(cell["type"]) and ENABLE_FLOP.search(name)]


def register(name):
    return name.split("$", 1)[0]


def count(number):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return words[number] if number < len(words) else f"{number:,}"


def micro(value):
    return f"{value * 1e6:.1f}"


def percent(value):
    text = f"{value * 100:.1f}%"
    return f"{value * 100:.2f}%" if text == "100.0%" and value < 1.0 else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--split", required=True, help="power_split.py output of the baseline sign-off")
    parser.add_argument("--duty", required=True, help="enable_duty.sh output of the netlist to estimate")
    parser.add_argument("--trial-duty", required=True, help="enable_duty.sh output of a netlist that gates more banks")
    parser.add_argument("--small-banks", required=True, help="clock_gate_small_banks.tcl output")
    parser.add_argument("--signoff-report", required=True, help="report.json of the baseline sign-off")
    parser.add_argument("--baseline-run", required=True)
    parser.add_argument("--target-mw", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--banks", help="table of every bank")
    args = parser.parse_args()

    try:
        split = json.load(open(os.path.join(args.split, "power_split.json")))
    except (OSError, ValueError) as error:
        fail(f"cannot read the power split: {error}")
    sinks = read_tsv(os.path.join(args.split, "clock_sinks.tsv"),
                     ["instance", "cell", "unit", "clock", "gate", "leaf", "leaf_loads", "leaf_share_w",
                      "path_share_w", "internal_w", "switching_w", "leakage_w"])
    gates, members, netlist_md5, window = read_duty(args.duty)
    trial_gates, trial_members, trial_md5, trial_window = read_duty(args.trial_duty)
    try:
        signoff_window = json.load(open(args.signoff_report))["checks"]["power"]["figures"]["workload_ns"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power window in {args.signoff_report}: {error}")
    for run_window in (window, trial_window):
        if abs(run_window[1] - run_window[0] - signoff_window) > 0.05:
            fail(f"a simulated window is {run_window[1] - run_window[0]:.1f} ns long, sign-off's "
                 f"{signoff_window:.1f} ns")

    # RELEASE 1.1 FIGURES
    # Each flop's clock pin costs what an idle flop on a free leaf spends, and the leaf that clocks it
    # costs its share of that leaf buffer's power.
    clock_pin = {cell: entry["median_w"] for cell, entry in split["clock_pin"].items()}
    by_register = {}
    for sink in sinks:
        key = register(sink["instance"])
        if key in by_register:
            fail(f"register {key} appears twice in the clock sinks")
        by_register[key] = sink
    existing = split["gates"]
    if len(existing) != 4:
        fail(f"release 1.1 should have four clock gates, the split gives {len(existing)}")
    reference = max(existing, key=lambda name: existing[name]["internal_w"])
    gate_internal = existing[reference]["internal_w"]
    gate_switching = existing[reference]["switching_w"]

    # The RTL's own gates are unchanged, so their duty in this netlist's run is their duty in release 1.1.
    core_cycles = {int(gate["root_cycles"]) for gate in gates if gate["clock"] == "core_clk"}
    if len(core_cycles) != 1:
        fail("the duty table gives no single core_clk cycle count")
    core_cycles = core_cycles.pop()
    existing_duty = {gate["gate"]: float(gate["duty"]) for gate in gates if EXISTING_GATE.search(gate["gate"])}
    if set(existing_duty) != set(existing):
        fail("the duty table does not hold exactly release 1.1's four gates")

    # BANKS
    unmatched = collections.Counter()

    def estimate(gate, flops, netlist):
        width = int(gate["width"])
        clock_cycles = int(gate["clock_cycles"])
        root_cycles = int(gate["root_cycles"])
        enabled = int(gate["enabled_cycles"])
        # A bank below one of the RTL's gates is clocked only while that gate is enabled, so its flops and
        # leaves spend that fraction in release 1.1, and the new gate cuts it to the bank's own duty.
        duty = enabled / root_cycles
        parent_duty = clock_cycles / root_cycles
        local_duty = enabled / clock_cycles if clock_cycles else 0.0
        pin = 0.0
        leaf = 0.0
        path = 0.0
        found = []
        for flop in flops:
            sink = by_register.get(register(flop))
            if sink is None:
                continue
            key = f"{sink['cell']} {sink['clock']}"
            if key not in clock_pin:
                fail(f"no clock pin power for {key}")
            if sink["clock"] != gate["clock"]:
                fail(f"{flop} is on {sink['clock']} in release 1.1 and on {gate['clock']} in netlist {netlist}")
            found.append(sink)
            pin += clock_pin[key] * parent_duty
            leaf += float(sink["leaf_share_w"])
            path += float(sink["path_share_w"])
        if not found:
            fail(f"no flop of gate {gate['gate']} is found in release 1.1")
        # Flops that Yosys numbered differ between the netlists and take the mean of their bank.
        missing = width - len(found)
        unmatched[netlist] += missing
        pin += missing * pin / len(found)
        leaf += missing * leaf / len(found)
        path += missing * path / len(found)
        rate = root_cycles / core_cycles
        cost = rate * (parent_duty * gate_internal + duty * gate_switching)
        return {"gate": gate["gate"], "first_register": gate["first_register"],
                "unit": unit_of_name(gate["gate"]) or "rest", "clock": gate["clock"], "parent": gate["parent"],
                "width": width, "duty": duty, "parent_duty": parent_duty, "local_duty": local_duty, "pin_w": pin,
                "leaf_w": leaf, "gate_w": cost, "saving_w": (pin + leaf) * (1.0 - local_duty) - cost,
                "whole_path_w": (pin + path) * (1.0 - local_duty) - cost}

    banks = [estimate(gate, members[gate["gate"]], netlist_md5) for gate in gates
             if not EXISTING_GATE.search(gate["gate"])]
    if not banks:
        fail("the netlist has no clock gate beyond the RTL's four")
    banks.sort(key=lambda bank: -bank["saving_w"])
    total_saving = sum(bank["saving_w"] for bank in banks)
    before = split["total_w"]
    after = before - total_saving
    bins = [sum(1 for bank in banks if bank["duty"] < 0.1),
            sum(1 for bank in banks if 0.1 <= bank["duty"] <= 0.5),
            sum(1 for bank in banks if bank["duty"] > 0.5)]

    # UNGATED BANKS
    # Banks are matched between the netlists by their first register, since gate names take a number when
    # two banks share a register name. A bank that loads in every cycle that its clock runs is left for its
    # duty, and any other one for the timing of its enable path.
    gated = {bank["first_register"] for bank in banks}
    trial_banks = [estimate(gate, trial_members[gate["gate"]], trial_md5) for gate in trial_gates
                   if not EXISTING_GATE.search(gate["gate"])]
    extra = gated - {bank["first_register"] for bank in trial_banks}
    if extra:
        fail(f"{len(extra)} banks are gated in {netlist_md5} and not in {trial_md5}, first {sorted(extra)[0]}")
    ungated = sorted((bank for bank in trial_banks if bank["first_register"] not in gated),
                     key=lambda bank: (-bank["width"], bank["first_register"]))
    for bank in ungated:
        bank["reason"] = "duty" if bank["local_duty"] >= 0.99 else "enable path"
    pixel_flops = [name for name in enable_flops(args.duty) if name.startswith(PIXEL_PORT)]
    pixel_edges, pixel_loads = (int(word) for word in read_words(os.path.join(args.duty, "pixel_loads.txt"), 2))
    if pixel_edges != core_cycles or not 0 < pixel_loads <= pixel_edges:
        fail(f"the pixel port loads in {pixel_loads} of {pixel_edges} core cycles, the window has {core_cycles}")
    if not pixel_flops:
        fail(f"no flop with a load enable under {PIXEL_PORT} in netlist {netlist_md5}")
    small = read_tsv(args.small_banks, ["width", "first_register"])
    small_widths = [int(row["width"]) for row in small]
    if not small or min(small_widths) < 1:
        fail(f"{args.small_banks} lists no bank, or an empty one")

    # Every flop with a load enable must sit behind a new gate or in one of the ungated banks.
    enable_count = len(enable_flops(args.duty))
    accounted = (sum(bank["width"] for bank in banks) + sum(bank["width"] for bank in ungated) + len(pixel_flops)
                 + sum(small_widths))
    if accounted != enable_count:
        fail(f"netlist {netlist_md5} has {enable_count} flops with a load enable, the gated and ungated banks "
             f"hold {accounted}")

    if args.banks:
        with open(args.banks, "w") as handle:
            handle.write("gate\tunit\tclock\tparent\twidth\tduty\tparent_duty\tclock_pin_w\tleaf_w\tgate_w\tsaving_w"
                         "\tfirst_register\n")
            for bank in banks:
                fields = [bank["gate"], bank["unit"], bank["clock"], bank["parent"], str(bank["width"]),
                          f"{bank['duty']:.5f}", f"{bank['parent_duty']:.5f}", f"{bank['pin_w']:.6e}",
                          f"{bank['leaf_w']:.6e}", f"{bank['gate_w']:.6e}", f"{bank['saving_w']:.6e}",
                          bank["first_register"]]
                handle.write("\t".join(fields) + "\n")

    # RELEASE 1.1
    groups = split["groups"]
    units = split["units"]
    leakage = sum(entry["leakage"] for entry in groups.values())
    lines = [f".. Generated by scripts/gating_estimate.py from {args.baseline_run}'s sign-off power table, the enable "
             f"counts of netlist {netlist_md5} and, for the banks that it leaves ungated, of the trial netlist "
             f"{trial_md5}.", ""]
    lines += [
        f"On the workload (second frame, typical corner) release 1.1 takes {milli(before)} mW in "
        f"{args.baseline_run}'s sign-off. The clock tree takes "
        f"{milli(groups['clock tree']['internal'] + groups['clock tree']['switching'])} mW and the flops "
        f"{milli(groups['flip-flops']['internal'] + groups['flip-flops']['switching'])} mW, most of it at their "
        f"clock pins, because a register is clocked in every cycle unless it sits behind one of the RTL's four "
        f"clock gates. The target of release 1.2 is {args.target_mw:.1f} mW.",
        "",
    ]
    rows = []
    for group, title in GROUP_TITLES.items():
        entry = groups[group]
        rows.append([title, f"{entry['count']:,}", milli(entry["internal"]), milli(entry["switching"]),
                     milli(entry["leakage"]), milli(entry["internal"] + entry["switching"] + entry["leakage"])])
    rows.append(["Total", f"{sum(entry['count'] for entry in groups.values()):,}",
                 milli(sum(entry["internal"] for entry in groups.values())),
                 milli(sum(entry["switching"] for entry in groups.values())), milli(leakage), milli(before)])
    lines += list_table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows)

    lines += [
        "Units are found by ``scripts/power_split.py`` from the hierarchical instance names. A cell that "
        "synthesis or repair left without one takes the unit of most of its loads, or else of its drivers. A clock "
        "buffer's power is shared between the units in proportion to the sinks below it.",
        "",
    ]
    columns = ["clock tree", "clock gates", "flip-flops", "combinational", "SRAMs"]
    rows = []
    for unit in UNITS:
        entry = units[unit]
        rows.append([UNIT_TITLES[unit]] + [milli(entry.get(column, 0.0)) for column in columns]
                    + [milli(sum(entry.values()))])
    lines += list_table(["Unit", "Clock tree", "Clock gates", "Flops", "Logic", "SRAMs", "Total (mW)"], rows)
    lines += ["The banks hold the SRAMs, their clock subtree and the output registers. The rest holds the "
              "packet parser, frame control, bank arbiter, pixel port and reset control. Each total includes the "
              "unit's leakage.", ""]

    rows = []
    for gate, entry in split["clock_tree_by_gate"].items():
        if gate in ("core_clk", "fabric_clk"):
            label, enabled = f"``{gate}``", "always"
        else:
            label, enabled = f"``{gate.replace('.u_cg.u_cell', '')}`` gate", percent(existing_duty[gate])
        share = f"{entry['power'] / entry['sinks'] * 1e6:.1f}" if entry["sinks"] else ""
        rows.append([label, str(entry["buffers"]), str(entry["sinks"]), milli(entry["power"]), share, enabled])
    lines += ["The clock tree divides between the two roots and the four gates of the RTL as follows. A root's "
              "row holds the buffers that no gate drives.", ""]
    lines += list_table(["Branch", "Buffers", "Sinks", "Power (mW)", "Per sink (uW)", "Enabled"], rows)
    lines += ["The RTL and its four gates are the same in release 1.2, so the enabled share is counted at those "
              "gates in the simulation of the release 1.2 netlist below.", ""]

    # REGISTER CLOCK GATING
    pin = split["clock_pin"]["sg13g2_sdfrbpq_1 core_clk"]["median_w"]
    pin_fabric = split["clock_pin"]["sg13g2_sdfrbpq_1 fabric_clk"]["median_w"]
    gate_total = sum(bank["gate_w"] for bank in banks)
    losing = [bank for bank in banks if bank["saving_w"] < 0.0]
    lines += [
        "Register clock gating",
        "~~~~~~~~~~~~~~~~~~~~~",
        "",
        f"Synthesis of release 1.2 (netlist md5 ``{netlist_md5}``) gives every bank of four or more flops that "
        f"shares a load enable its own ``sg13g2_slgcp_1``, {len(banks)} gates in all, apart from the banks "
        f"listed further below. We simulated that netlist on the workload with ``scripts/enable_duty.sh`` and "
        f"counted, at each gate, the clock edges that it passed in the second frame ({core_cycles:,} core "
        f"cycles), the window of sign-off's power. A bank's duty is that count over the cycles of its root clock "
        f"in the window.",
        "",
        f"Gating a bank saves each flop's clock pin power and its share of the leaf buffer that clocks it, "
        f"times one less the duty. The clock pin costs {micro(pin)} uW on ``core_clk`` and {micro(pin_fabric)} uW "
        f"on ``fabric_clk``, the median internal power of the idle ``sg13g2_sdfrbpq_1`` on free leaves in release "
        f"1.1, and the leaf shares are release 1.1's own. Each gate is charged the lane gate's "
        f"{micro(gate_internal)} uW of internal power while its clock runs and {micro(gate_switching)} uW on its "
        f"output times the duty, which is {milli(gate_total)} mW for all of them. The feedback multiplexers that the "
        f"gates replace are not credited, so the saving is on the low side.",
        "",
    ]
    rows = []
    for unit in UNITS:
        members_of_unit = [bank for bank in banks if bank["unit"] == unit]
        if not members_of_unit:
            continue
        width = sum(bank["width"] for bank in members_of_unit)
        weighted = sum(bank["duty"] * bank["width"] for bank in members_of_unit) / width
        low = percent(min(bank["duty"] for bank in members_of_unit))
        high = percent(max(bank["duty"] for bank in members_of_unit))
        rows.append([UNIT_TITLES[unit], str(len(members_of_unit)), f"{width:,}",
                     ", ".join(f"``{clock}``" for clock in sorted({bank["clock"] for bank in members_of_unit})),
                     low if low == high else f"{low} to {high}", percent(weighted),
                     milli(sum(bank["saving_w"] for bank in members_of_unit))])
    rows.append(["Total", str(len(banks)), f"{sum(bank['width'] for bank in banks):,}", "", "", "",
                 milli(total_saving)])
    lines += list_table(["Unit", "Banks", "Flops", "Clock", "Duty", "Duty by flop", "Saving (mW)"], rows)
    lines += ["A bank counts in the unit of its first register, and its duty by flop weights each bank by its "
              "width.", ""]

    lines += [f"The {LISTED} banks that save most:", ""]
    rows = []
    for bank in banks[:LISTED]:
        rows.append([f"``{bank['first_register']}``", str(bank["width"]), f"``{bank['clock']}``",
                     percent(bank["duty"]), micro(bank["saving_w"])])
    lines += list_table(["First register", "Flops", "Clock", "Duty", "Saving (uW)"], rows)

    lines += [
        f"Of the {len(banks)} banks, {count(bins[0])} are enabled in under 10% of their clock's cycles, "
        f"{count(bins[1])} in 10% to 50% and {count(bins[2]) if bins[2] else 'none'} in more. Together they save "
        f"{milli(total_saving)} mW, which gives an estimated {milli(after)} mW for release 1.2 against the target "
        f"of {args.target_mw:.1f} mW.",
        "",
    ]

    # UNGATED BANKS
    path_banks = [bank for bank in ungated if bank["reason"] == "enable path"]
    duty_banks = [bank for bank in ungated if bank["reason"] == "duty"]
    trial_cost = sum(bank["saving_w"] for bank in ungated)
    lines += [
        "Banks left ungated",
        "~~~~~~~~~~~~~~~~~~",
        "",
        f"The flow's ``clock_gate_exclude`` list keeps {count(len(ungated) + 1)} banks with a load enable on their "
        f"multiplexers, and ``clockgate`` leaves every bank under four flops. The trial netlist (md5 "
        f"``{trial_md5}``) gated {count(len(ungated))} of the excluded banks, and their duty and saving come "
        f"from its own run, counted as above.",
        "",
    ]
    rows = []
    for bank in ungated:
        rows.append([f"``{bank['first_register']}``", str(bank["width"]), f"``{bank['clock']}``",
                     percent(bank["duty"]), micro(bank["saving_w"]), bank["reason"]])
    rows.append([f"``{register(pixel_flops[0]).split('[')[0]}``", str(len(pixel_flops)), "``core_clk``",
                 percent(pixel_loads / core_cycles), "", "own clock leaf"])
    small_clocks = sorted({by_register[row["first_register"]]["clock"] for row in small
                           if row["first_register"] in by_register})
    rows.append([f"{len(small)} banks of {min(small_widths)} to {max(small_widths)} flops", str(sum(small_widths)),
                 ", ".join(f"``{clock}``" for clock in small_clocks), "not measured", "", "under four flops"])
    lines += list_table(["First register", "Flops", "Clock", "Duty", "Trial saving (uW)", "Reason"], rows)
    text = []
    if duty_banks:
        text.append(f"{'A bank' if len(duty_banks) == 1 else 'Banks'} that load in every cycle that their clock "
                    f"runs would cost the gate's own power and save nothing.")
    if path_banks:
        names = " and ".join(f"``{register(bank['first_register']).split('[')[0]}``" for bank in path_banks)
        text.append(f"Behind gates, the {names} {'bank' if len(path_banks) == 1 else 'banks'} missed setup after "
                    f"routing in run15 (-0.177 ns), and the row gate's own enable check had +0.036 ns.")
    text.append("The pixel port keeps its own clock leaf, and its duty is the share of core cycles with "
                "``pix_valid`` high, which follows the load enable of ``pix_data`` by one cycle.")
    text.append("The banks under four flops are found by ``scripts/clock_gate_small_banks.tcl``, which gates the "
                "generic netlist again at one flop.")
    lines += [" ".join(text), ""]
    lines += [f"Gated as in the trial, the excluded banks would save {milli(trial_cost)} mW in all.", ""]

    lines += [
        "Notes on the estimate:",
        "",
        f"- It rests on release 1.1's layout and activity. The release 1.2 netlist's own clock tree, placement "
        f"and sign-off will give the figure.",
        f"- The gate-level run places the second frame from {window[0]:,.1f} to {window[1]:,.1f} ns, "
        f"{signoff_window:,.1f} ns as in sign-off's power window.",
        f"- The lane keeps its {milli(sum(units['lane'].values()))} mW. Its "
        f"{sum(1 for sink in sinks if sink['unit'] == 'lane'):,} flops have no load enable, because every "
        f"context advances one stage per cycle, and its own gate is enabled in "
        f"{percent(existing_duty['lane[0].u_lane.u_cg.u_cell'])} of the cycles.",
        f"- Only the leaf level of the tree is credited. With fewer sinks above the gates the tree will shrink "
        f"further, and crediting each flop's whole path from the root instead of its leaf would give "
        f"{milli(sum(bank['whole_path_w'] for bank in banks))} mW.",
        "- Banks behind the tile writer's gate save nothing on this workload, because that gate is closed "
        "throughout the window.",
    ]
    if losing:
        subject = f"{count(len(losing)).capitalize()} {'bank costs' if len(losing) == 1 else 'banks cost'}"
        lines.append(f"- {subject} more than {'it saves' if len(losing) == 1 else 'they save'} (" +
                     ", ".join(f"``{bank['first_register']}`` at {percent(bank['duty'])}" for bank in losing) + ").")
    else:
        lines.append("- Every gated bank saves more than its gate costs.")
    if unmatched[netlist_md5]:
        lines.append(f"- {unmatched[netlist_md5]} flops of the release 1.2 netlist carry no name from the RTL and "
                     f"are taken at the mean of their bank.")
    lines.append("")

    # Paragraphs, bullets and the comment are wrapped, list tables are left as they are.
    wrapped = []
    for line in lines:
        if len(line) <= WIDTH or line.startswith(" "):
            wrapped.append(line)
        elif line.startswith("- "):
            wrapped.extend(textwrap.wrap(line, WIDTH, subsequent_indent="  ", break_on_hyphens=False))
        elif line.startswith(".. "):
            wrapped.extend(textwrap.wrap(line, WIDTH, subsequent_indent="   ", break_on_hyphens=False))
        else:
            wrapped.extend(textwrap.wrap(line, WIDTH, break_on_hyphens=False))
    with open(args.out, "w") as handle:
        handle.write("\n".join(wrapped).rstrip("\n") + "\n")
    print(f"{len(banks)} banks, saving {milli(total_saving)} mW, estimate {milli(after)} mW; duty bins {bins}; "
          f"{unmatched[netlist_md5]} flops without a match in release 1.1")
    print(f"{enable_count} flops with a load enable: {sum(bank['width'] for bank in banks)} gated, "
          f"{accounted - sum(bank['width'] for bank in banks)} in {len(ungated) + 1 + len(small)} ungated banks")
    for bank in ungated:
        print(f"  ungated {bank['first_register']:36s} {bank['width']:4d} {percent(bank['duty']):>7s} "
              f"{micro(bank['saving_w']):>7s} uW in the trial, {bank['reason']}")
    print(f"  ungated pixel port {len(pixel_flops)} flops, {pixel_loads} loads in {core_cycles} cycles; "
          f"{len(small)} small banks with {sum(small_widths)} flops")


if __name__ == "__main__":
    main()
