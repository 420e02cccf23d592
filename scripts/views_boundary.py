#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TOP = "puffin_ptr"
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
TOLERANCE = 0.001  # ns

# PORT GROUPS
INGRESS = ["in_valid", "in_last"] + [f"in_data[{bit}]" for bit in range(63, -1, -1)]
PIXEL = ["pix_valid"] + [f"pix_data[{bit}]" for bit in range(31, -1, -1)]
GROUPS = [
    ("ingress", "``in_valid``, ``in_last``, ``in_data``", INGRESS, "fabric_clk", "input"),
    ("in_ready", "``in_ready``", ["in_ready"], "fabric_clk", "output"),
    ("pixel", "``pix_valid``, ``pix_data``", PIXEL, "core_clk", "output"),
]
BUDGETS = {
    "revA": {"ingress": 5.0, "in_ready": 5.0, "pixel": 3.3},
    "revB": {"ingress": 6.25, "in_ready": 5.0, "pixel": 4.1},
}


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8") as file:
            return file.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Groups become (name, arguments, attributes, children). Attribute values keep their last setting.
def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')
    position, found = 0, []
    while text[position:].strip():
        match = token.match(text, position)
        if not match:
            raise Failure(f"{path}: cannot read the text at character {position}")
        string, mark, word = match.groups()
        found.append(string if string is not None else mark or word)
        position = match.end()
    return found


def liberty_parse(path):
    tokens = liberty_tokens(read(path), path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise Failure(f"{path}: ends inside a group")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise Failure(f"{path}: '{expected}' expected, found '{token}' (token {position})")
        position += 1
        return token

    def arguments():
        found = []
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                found.append(token)
        take(")")
        return found

    def group(name, args):
        attributes, children = {}, []
        take("{")
        while peek() != "}":
            key = take()
            if peek() == ":":
                take(":")
                attributes[key] = take()
                if peek() == ";":
                    take(";")
            elif peek() == "(":
                args_found = arguments()
                if peek() == "{":
                    children.append(group(key, args_found))
                else:
                    attributes[key] = args_found
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
            else:
                raise Failure(f"{path}: cannot parse near '{key}' (token {position})")
        take("}")
        return (name, args, attributes, children)

    name = take()
    library = group(name, arguments())
    if position != len(tokens):
        raise Failure(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(children, name):
    for child in children:
        if child[0] != name:
            continue
        attributes = child[2]
        if "index_2" in attributes or "values" not in attributes:
            raise Failure(f"table {name} is not a scalar or a table against load")
        values = numbers(" ".join(attributes["values"]))
        index = numbers(" ".join(attributes["index_1"])) if "index_1" in attributes else None
        if index is None and len(values) != 1 or index is not None and len(index) != len(values):
            raise Failure(f"table {name} has {len(values)} values for its index")
        return index, values
    return None


def lookup(entry, load):
    index, values = entry
    if index is None:
        return values[0]
    lower = max([at for at in range(len(index) - 1) if index[at] <= load] or [0])
    lower = min(lower, len(index) - 2)
    fraction = (load - index[lower]) / (index[lower + 1] - index[lower])
    return values[lower] + fraction * (values[lower + 1] - values[lower])


def model_pins(path):
    library = liberty_parse(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [TOP]]
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {TOP}")
    capacitance_unit = library[2].get("capacitive_load_unit")
    time_unit = library[2].get("time_unit")
    if capacitance_unit != ["1", "pF"] or time_unit != "1ns":
        raise Failure(f"{path}: units {capacitance_unit} and {time_unit}, expected 1 pF and 1 ns")
    pins = {}
    for child in cells[0][3]:
        members = [child] if child[0] == "pin" else [item for item in child[3] if item[0] == "pin"] \
            if child[0] == "bus" else []
        for pin in members:
            arcs = []
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                arcs.append({
                    "related": timing[2].get("related_pin"),
                    "type": timing[2].get("timing_type", "combinational"),
                    "tables": {name: table(timing[3], name) for name in
                               ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")},
                })
            pins[pin[1][0]] = arcs
    return pins


def arcs_of(pins, pin, clock, kind, path):
    found = [arc for arc in pins.get(pin, []) if arc["related"] == clock and arc["type"] == kind]
    if len(found) > 1:
        raise Failure(f"{path}: {pin} has {len(found)} {kind} arcs from {clock}")
    return found[0] if found else None


def constraint(arc, worst):
    values = [arc["tables"][name][1][0] for name in ("rise_constraint", "fall_constraint") if arc["tables"][name]]
    if not values:
        raise Failure(f"{arc['type']} arc without a rise or fall constraint")
    return worst(values)


def delay(arc, load, worst):
    values = [lookup(arc["tables"][name], load) for name in ("cell_rise", "cell_fall") if arc["tables"][name]]
    if not values:
        raise Failure(f"{arc['type']} arc without a cell_rise or cell_fall table")
    return worst(values)


# SIGN-OFF FACTS
def facts(path):
    lines = [line.split("\t") for line in read(path).splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise Failure(f"{path}: no end line, the session did not finish")
    found = {"period": {}, "uncertainty": {}, "delay": {}, "load": {}, "constant": {}, "slack": [],
             "reference": {}}
    for fields in lines:
        kind = fields[0]
        if kind == "sdc" and fields[1] == "create_clock":
            words = fields[2:]
            found["period"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            side, value, clock = fields[2], float(fields[3]), fields[4]
            found["uncertainty"][clock, side.lstrip("-")] = value
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            words = fields[2:]
            port = words[-1]
            if not port.startswith("ports:"):
                continue
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            clock = words[words.index("-clock") + 1].removeprefix("clocks:")
            sides = ("max", "min") if side == "both" else (side,)
            for one in sides:
                found["delay"].setdefault((port[6:], one), []).append((float(words[0]), clock))
        elif kind == "sdc" and fields[1] == "set_load":
            found["load"][fields[-1].removeprefix("ports:")] = float(fields[-2]) / 1000.0
        elif kind == "port":
            found["constant"][fields[1]] = fields[4] == "1"
        elif kind == "slack":
            found["slack"].append({"side": fields[1], "role": fields[2], "port": fields[3] == "1",
                                   "slack": float(fields[4]), "end": fields[5], "start": fields[6]})
        elif kind == "reference":
            found["reference"][fields[1]] = (fields[2], float(fields[3]))
    for clock in ("fabric_clk", "core_clk"):
        if clock not in found["period"]:
            raise Failure(f"{path}: no create_clock for {clock}")
        for side in ("setup", "hold"):
            if (clock, side) not in found["uncertainty"]:
                raise Failure(f"{path}: no {side} uncertainty on {clock}")
        if clock not in found["reference"]:
            raise Failure(f"{path}: no reference register for {clock}")
    if not found["slack"]:
        raise Failure(f"{path}: no slack lines")
    return found


# OWN TIMING ON SIGN-OFF'S INPUTS
# Sign-off's facts give each endpoint's worst path only, so an ingress port whose paths are never the worst
# at a register is not listed. Its slack comes from a timer session on sign-off's layout, Liberty,
# parasitics and SDC.
def port_timing(session, output, log, threads):
    os.makedirs(os.path.dirname(output), exist_ok=True)
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, BOUNDARY_SESSION=session, BOUNDARY_OUT=output, BOUNDARY_THREADS=str(threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_boundary_sta.tcl")
    with open(log, "w", encoding="utf-8") as file:
        try:
            status = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, stdout=file,
                                    stderr=subprocess.STDOUT, timeout=3600).returncode
        except FileNotFoundError:
            raise Failure("openroad is not on the path")
        except subprocess.TimeoutExpired:
            raise Failure(f"timer session on {session} timed out, see {log}")
    # STA-1010 is the timer's note on the two asynchronous clocks, whose crossings the SDC bounds by
    # set_max_delay. Every other warning fails the session.
    problems = [line for line in read(log).splitlines()
                if re.match(r"\[(ERROR|WARNING)|Error", line) and not line.startswith("[WARNING STA-1010]")]
    if status != 0 or problems:
        raise Failure(f"timer session on {session} failed (status {status}), see {log}: "
                      + "; ".join(problems[:3]))
    return own_slacks(output)


def own_slacks(path):
    lines = [line.split("\t") for line in read(path).splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise Failure(f"{path}: no end line")
    slacks, references = {}, {}
    for fields in lines[:-1]:
        if fields[0] == "reference" and len(fields) == 8:
            references[fields[1]] = (fields[2], fields[3], *map(float, fields[4:]))
        elif len(fields) == 3 and fields[2] == "none":
            slacks[fields[0], fields[1]] = None
        elif len(fields) == 5:
            slacks[fields[0], fields[1]] = float(fields[2])
        else:
            raise Failure(f"{path}: unparsed line {fields}")
    return slacks, references


# COMPARISON
# The models' setup, hold and clock-to-output arcs count from an ideal edge at the clock pin and include
# the block's clock insertion delay. The budgets count from the clock's arrival at sign-off's reference
# register, which sign-off takes late in a setup check and early in a hold check, and whose clock path
# starts with the SDC's driving cell at the clock port. The model's slack places the budget at that
# arrival less the driving cell's part, read at the first clock cell.
def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def load_text(signed, ports):
    return " and ".join(sorted({f"{signed['load'][port] * 1000:g} fF" for port in ports}))


def check_budgets(signed, revision, corner, key, ports, clock):
    budget = BUDGETS[revision][key]
    for port in ports:
        if port not in signed["constant"]:
            raise Failure(f"sign-off's facts at {corner} list no port {port}")
        for side, value in (("max", budget), ("min", 0.0)):
            delays = [(round(amount, 6), name) for amount, name in signed["delay"].get((port, side), [])]
            if delays != [(value, clock)]:
                raise Failure(f"sign-off's SDC at {corner} gives {port} the {side} delays {delays}, "
                              f"expected {value} ns on {clock} in {revision}")
    return budget


def listed_slacks(signed, port, side, direction):
    if direction == "output":
        role = "output setup" if side == "max" else "output hold"
        return [line["slack"] for line in signed["slack"]
                if line["side"] == side and line["role"] == role and line["end"] == port]
    return [line["slack"] for line in signed["slack"] if line["side"] == side and line["start"] == port]


def corner_rows(revision, corner, views, signoff, out, threads):
    lib = os.path.join(views, f"{TOP}_{corner}.lib")
    pins = model_pins(lib)
    timing = os.path.join(signoff, "timing", "func", corner)
    for name in ("sta.tcl", "sta.tsv"):
        if not os.path.isfile(os.path.join(timing, name)):
            raise Failure(f"sign-off has no {os.path.join(timing, name)}")
    signed = facts(os.path.join(timing, "sta.tsv"))
    budgets = {key: check_budgets(signed, revision, corner, key, ports, clock) for key, _, ports, clock, _ in GROUPS}
    own_file = os.path.join(out, f"{corner}.tsv")
    own, references = port_timing(os.path.join(timing, "sta.tcl"), own_file, os.path.join(out, f"{corner}.log"),
                                  threads)

    # Clock reference
    clocks, offsets = [], {}
    for clock in ("fabric_clk", "core_clk"):
        tree = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = arcs_of(pins, clock, None, kind, lib)
            if arc is None or not arc["tables"]["cell_rise"]:
                raise Failure(f"{lib}: no {kind} rise arc on {clock}")
            tree[kind] = arc["tables"]["cell_rise"][1][0]
        if clock not in references:
            raise Failure(f"{own_file}: no reference register of {clock}")
        pin, entry, early, late, entry_early, entry_late = references[clock]
        listed_pin, mean = signed["reference"][clock]
        if listed_pin != pin or abs((early + late) / 2 - mean) > TOLERANCE:
            raise Failure(f"reference register of {clock} at {corner}: sign-off {listed_pin} at {mean:.6f}, "
                          f"the session {pin} at {(early + late) / 2:.6f}")
        offsets[clock] = {"min": early - entry_early, "max": late - entry_late}
        low, high = tree["min_clock_tree_path"], tree["max_clock_tree_path"]
        clocks.append([f"``{clock}``", f"{low:.3f} to {high:.3f}", f"``{pin}``", f"``{entry}``",
                       f"{entry_early:.3f}, {entry_late:.3f}", f"{early:.3f}, {late:.3f}",
                       f"{offsets[clock]['min']:.3f}, {offsets[clock]['max']:.3f}"])

    # Port groups
    rows, held = [], 0
    for key, label, ports, clock, direction in GROUPS:
        budget = budgets[key]
        period = signed["period"][clock]
        setup_margin = signed["uncertainty"][clock, "setup"]
        hold_margin = signed["uncertainty"][clock, "hold"]
        timed = [port for port in ports if not signed["constant"][port]]
        constant = [port for port in ports if signed["constant"][port]]
        for port in constant:
            if pins.get(port):
                raise Failure(f"{lib}: {port} is constant in sign-off but has arcs in the model")
            if own.get((port, "max"), 0) is not None or own.get((port, "min"), 0) is not None:
                raise Failure(f"{own_file}: constant port {port} has timed paths")
        if not timed:
            raise Failure(f"no timed port in {key}")
        count = f"{len(timed)} pin{'s' if len(timed) > 1 else ''}"
        if constant:
            count += f", {len(constant)} constant"

        for check, side in (("setup", "max"), ("hold", "min")):
            arcs, model_slacks, signed_slacks = [], [], []
            for port in timed:
                if port not in pins:
                    raise Failure(f"{lib}: no pin {port}")
                if direction == "input":
                    kind = "setup_rising" if side == "max" else "hold_rising"
                    arc = arcs_of(pins, port, clock, kind, lib)
                    if arc is None:
                        raise Failure(f"{lib}: {port} has no {kind} arc from {clock}")
                    value = constraint(arc, max)
                    if side == "max":
                        slack = period - setup_margin - budget - offsets[clock][side] - value
                    else:
                        slack = offsets[clock][side] + 0.0 - value - hold_margin
                else:
                    arc = arcs_of(pins, port, clock, "rising_edge", lib)
                    if arc is None:
                        raise Failure(f"{lib}: {port} has no rising_edge arc from {clock}")
                    if port not in signed["load"]:
                        raise Failure(f"sign-off's SDC at {corner} sets no load on {port}")
                    value = delay(arc, signed["load"][port], max if side == "max" else min)
                    if side == "max":
                        slack = period - setup_margin - budget + offsets[clock][side] - value
                    else:
                        slack = value - offsets[clock][side] - 0.0 - hold_margin
                arcs.append(value)
                model_slacks.append(slack)
                measured = own.get((port, side))
                if measured is None:
                    raise Failure(f"{own_file}: no {side} path at {port}")
                signed_slacks.append(measured)

                # The session must agree with every figure that sign-off lists. An output is an endpoint, so
                # its slack is listed. An input is listed only where its path is the worst at a register, so
                # its own worst can only be lower.
                listed = listed_slacks(signed, port, side, direction)
                if direction == "output" and (len(listed) != 1 or abs(listed[0] - measured) > TOLERANCE) or \
                        direction == "input" and listed and measured > min(listed) + TOLERANCE:
                    raise Failure(f"{port} {side} at {corner}: sign-off lists {listed}, the session gives "
                                  f"{measured:.6f}")
                held += bool(listed)

            model, measured = min(model_slacks), min(signed_slacks)
            rows.append([f"{label} ({count})", check,
                         f"{'input' if direction == 'input' else 'output'} delay {budget if side == 'max' else 0.0}",
                         f"{check} {span(arcs)}" if direction == "input" else
                         f"clock to output at {load_text(signed, timed)}, {span(arcs)}",
                         f"{model:+.3f}", f"{measured:+.3f}", f"{model - measured:+.3f}"])
    return rows, clocks, held


# TABLES
def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Boundary timing of the timing models against sign-off")
    parser.add_argument("--views", required=True, help="folder with the revision's timing models")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the same revision")
    parser.add_argument("--revision", required=True, choices=sorted(BUDGETS))
    parser.add_argument("--out", required=True, help="folder for the timer sessions and the tables")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    name = {"revA": "Revision A", "revB": "Revision B"}[options.revision]
    text = []
    try:
        for corner in CORNERS:
            rows, clocks, held = corner_rows(options.revision, corner, options.views, options.signoff,
                                             options.out, options.threads)
            text += list_table(
                f"{name}, {corner}, boundary timing (ns)",
                ["Ports", "Check", "Budget", "Model arc", "Model slack", "Sign-off slack", "Difference"],
                rows, [24, 14, 14, 16, 10, 10, 10])
            text += list_table(
                f"{name}, {corner}, clock references (ns, early and late)",
                ["Clock", "Model insertion", "Reference register", "First clock cell", "First clock cell arrival",
                 "Reference register arrival", "Reference from the clock pin"],
                clocks, [10, 12, 26, 16, 12, 12, 12])
            print(f"{corner}: {len(rows)} rows, {held} port slacks held to sign-off's own", file=sys.stderr)
    except Failure as error:
        sys.exit(f"FAIL views-boundary {options.revision}: {error}")
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "views_boundary.rst"), "w", encoding="utf-8") as file:
        file.write("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
