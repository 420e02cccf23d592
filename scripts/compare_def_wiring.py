#!/usr/bin/env python3
import argparse
import collections
import re
import shlex
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "SHIELDNET",
               "XTALK"}
QUOTED = re.compile(r'"[^"]*"|\S+')

# Instance pins that carry a clock into a cell or out of a clock gate, with the kit's and the SRAMs' names
CLOCK_PINS = {"CLK", "GCLK", "A_CLK"}
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dly)")


class DefError(Exception):
    pass


# READING
def statements(path):
    """Yields (section, tokens) for every statement of COMPONENTS, PINS, SPECIALNETS and NETS."""
    section, declared, count, tokens, start = None, 0, 0, [], 0
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            words = QUOTED.findall(line) if '"' in line else line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                    yield "UNITS", int(words[3])
                    continue
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3 \
                        and words[2] == ";":
                    section, declared, count = words[0], int(words[1]), 0
                    yield section, None
                continue
            if not tokens and words[:2] == ["END", section]:
                if count != declared:
                    raise DefError(f"{path}: {section} declares {declared} statements and holds {count}")
                section = None
                continue
            if not tokens:
                if words[0] != "-":
                    raise DefError(f"{path}:{number}: expected '-' to start a {section} statement: {line.strip()}")
                start = number
            tokens.extend(words)
            if tokens[-1] == ";":
                count += 1
                yield section, (start, tokens[:-1])
                tokens = []
    if section is not None or tokens:
        raise DefError(f"{path}: file ends inside {section or 'a statement'}")


def read_point(tokens, i, previous, where):
    if tokens[i] != "(":
        raise DefError(f"{where}: expected '(' at '{tokens[i]}'")
    end = tokens.index(")", i)
    values = tokens[i + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: point with {len(values)} values")
    point = []
    for axis, value in enumerate(values):
        if value == "*":
            if previous is None or axis > 1:
                raise DefError(f"{where}: '*' without a previous point")
            point.append(previous[axis])
        else:
            point.append(int(value))
    if len(point) == 2:
        point.append(None)
    return tuple(point), end + 1


def read_wiring(tokens, i, where, elements):
    """Adds the wires, vias and patches of one wiring statement to elements and returns the next index."""
    while True:
        layer = tokens[i]
        if layer in ("(", "+", "NEW") or layer.startswith("("):
            raise DefError(f"{where}: expected a layer name at '{layer}'")
        i += 1
        style = ""
        while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[i] == "TAPER":
                style += " TAPER"
                i += 1
            else:
                style += f" {tokens[i]} {tokens[i + 1]}"
                i += 2
        previous, mask, after_point = None, "", False
        while i < len(tokens) and tokens[i] not in ("NEW", "+"):
            token = tokens[i]
            if token == "(":
                point, i = read_point(tokens, i, previous, where)
                if previous is not None:
                    ends = sorted([previous, point], key=lambda p: (p[0], p[1], -1 if p[2] is None else p[2]))
                    elements.append(("wire", layer, style, mask, *ends[0], *ends[1]))
                    mask = ""
                previous, after_point = point, True
                continue
            elif token == "MASK":
                mask = tokens[i + 1]
                i += 2
                continue
            elif token == "RECT":
                if previous is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise DefError(f"{where}: RECT without a point or four values")
                x, y = previous[0], previous[1]
                left, bottom, right, top = (int(value) for value in tokens[i + 2:i + 6])
                elements.append(("rect", layer, mask, x + left, y + bottom, x + right, y + top))
                mask = ""
                i += 7
            elif token == "VIRTUAL":
                if previous is None:
                    raise DefError(f"{where}: VIRTUAL without a point")
                point, i = read_point(tokens, i + 1, previous, where)
                elements.append(("virtual", layer, *previous, *point))
                previous = point
            else:
                if not after_point:
                    raise DefError(f"{where}: '{token}' is neither a point nor a via that follows one")
                orient = ""
                if i + 1 < len(tokens) and tokens[i + 1] in ORIENTS:
                    orient = tokens[i + 1]
                    i += 1
                elements.append(("via", token, orient, mask, previous[0], previous[1]))
                # The layer above or below the via is left unnamed: the DEF does not give it here.
                layer = f"{layer}>{token}"
                mask = ""
                i += 1
            after_point = False
        if previous is None:
            raise DefError(f"{where}: wiring on {layer} without a point")
        if i < len(tokens) and tokens[i] == "NEW":
            i += 1
            continue
        return i


def parse_net(tokens, where):
    name = tokens[1]
    i, pins = 2, []
    while i < len(tokens) and tokens[i] == "(":
        end = tokens.index(")", i)
        fields = tokens[i + 1:end]
        if len(fields) == 4 and fields[2:] == ["+", "SYNTHESIZED"]:
            fields = fields[:2]
        if len(fields) != 2:
            raise DefError(f"{where}: connection ( {' '.join(fields)} )")
        pins.append(tuple(fields))
        i = end + 1
    net = {"pins": frozenset(pins), "use": "SIGNAL", "wiring": [], "status": set(), "options": []}
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise DefError(f"{where}: net {name}: unexpected '{tokens[i]}'")
        keyword = tokens[i + 1]
        i += 2
        if keyword in WIRE_STATUS or keyword == "SHIELD":
            if keyword == "SHIELD":
                net["options"].append(("SHIELD", tokens[i]))
                i += 1
            net["status"].add(keyword)
            i = read_wiring(tokens, i, f"{where}: net {name}", net["wiring"])
        elif keyword == "USE":
            net["use"] = tokens[i]
            i += 1
        elif keyword == "FIXEDBUMP":
            net["options"].append((keyword,))
        elif keyword in NET_OPTIONS:
            net["options"].append((keyword, tokens[i]))
            i += 1
        elif keyword == "PROPERTY":
            while i < len(tokens) and tokens[i] != "+":
                i += 1
        else:
            raise DefError(f"{where}: net {name}: unsupported '+ {keyword}'")
    if net["status"] and not net["wiring"]:
        raise DefError(f"{where}: net {name} is routed without wires")
    net["wiring"] = tuple(sorted(net["wiring"], key=repr))
    net["options"] = tuple(sorted(net["options"]))
    return name, net


def parse_component(tokens, where):
    if len(tokens) < 3:
        raise DefError(f"{where}: component without a master")
    for i, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
            if tokens[i + 1] != "(" or tokens[i + 4] != ")" or tokens[i + 5] not in ORIENTS:
                raise DefError(f"{where}: placement of {tokens[1]}")
            return tokens[1], (tokens[2], int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
        if token == "UNPLACED" and tokens[i - 1] == "+":
            return tokens[1], (tokens[2], None, None, None)
    raise DefError(f"{where}: component {tokens[1]} has no placement")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "sections": set(), "units": None}
    try:
        for section, statement in statements(path):
            if section == "UNITS":
                design["units"] = statement
                continue
            if statement is None:
                design["sections"].add(section)
                continue
            number, tokens = statement
            where = f"{path}:{number}"
            if len(tokens) < 2:
                raise DefError(f"{where}: {section} statement without a name")
            if section == "COMPONENTS":
                name, placement = parse_component(tokens, where)
                design["components"][name] = placement
            elif section == "PINS":
                design["pins"][tokens[1]] = tuple(tokens[2:])
            elif section == "NETS":
                name, net = parse_net(tokens, where)
                if name in design["nets"]:
                    raise DefError(f"{where}: net {name} appears twice")
                design["nets"][name] = net
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}")
    except (IndexError, ValueError, TypeError) as error:
        raise DefError(f"{path}: unparsed statement ({error})")
    if not design["units"]:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design["sections"]:
            raise DefError(f"{path} has no {section} section")
    if not design["nets"]:
        raise DefError(f"{path} has an empty NETS section")
    if not any(net["wiring"] for net in design["nets"].values()):
        raise DefError(f"{path} has no routed net")
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance == "PIN" and pin not in design["pins"] or \
                    instance != "PIN" and instance not in design["components"]:
                raise DefError(f"{path}: net {name} connects to {instance} {pin}, which the DEF does not place")
    return design


# CLOCK NETS
def clock_nets(design):
    """Returns the nets marked USE CLOCK and the nets of the clock network that the DEF leaves unmarked."""
    nets = design["nets"]
    marked = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    clocks = set(marked)
    instance_pins = collections.defaultdict(dict)
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            instance_pins[instance][pin] = name
            if pin in CLOCK_PINS:
                clocks.add(name)

    # A buffer or inverter driven by a clock net drives a clock net.
    growing = True
    while growing:
        growing = False
        for instance, pins in instance_pins.items():
            if pins.get("A") not in clocks or not BUFFER_MASTER.match(design["components"][instance][0]):
                continue
            for pin in ("X", "Y"):
                if pin in pins and pins[pin] not in clocks:
                    clocks.add(pins[pin])
                    growing = True
    return marked, clocks - marked


# COMPARISON
def compare(design_a, design_b):
    nets_a, nets_b = design_a["nets"], design_b["nets"]
    components_a, components_b = design_a["components"], design_b["components"]
    pins_a, pins_b = design_a["pins"], design_b["pins"]
    result = {"only_a": sorted(set(nets_a) - set(nets_b)), "only_b": sorted(set(nets_b) - set(nets_a)),
              "pins_moved": [], "pins_moved_same_wiring": [], "collateral": [], "status_only": []}
    for name in sorted(set(nets_a) & set(nets_b)):
        net_a, net_b = nets_a[name], nets_b[name]
        moved = net_a["pins"] != net_b["pins"] or any(
            pins_a[pin] != pins_b.get(pin) if instance == "PIN" else
            components_a[instance] != components_b.get(instance)
            for instance, pin in net_a["pins"])
        rewired = net_a["wiring"] != net_b["wiring"] or net_a["options"] != net_b["options"]
        if moved:
            result["pins_moved" if rewired else "pins_moved_same_wiring"].append(name)
        elif rewired:
            result["collateral"].append(name)
        elif net_a["status"] != net_b["status"]:
            result["status_only"].append(name)
    return result


def wiring_difference(net_a, net_b):
    count_a = collections.Counter(net_a["wiring"])
    count_b = collections.Counter(net_b["wiring"])
    return count_a - count_b, count_b - count_a


def extent(shapes):
    xs, ys = [], []
    for shape in shapes:
        if shape[0] == "via":
            xs.append(shape[4])
            ys.append(shape[5])
        elif shape[0] == "rect":
            xs += [shape[3], shape[5]]
            ys += [shape[4], shape[6]]
        else:
            xs += [shape[-6], shape[-3]]
            ys += [shape[-5], shape[-2]]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the wiring of every net of two DEFs of the same design.")
    parser.add_argument("def_a", help="revision A's DEF")
    parser.add_argument("def_b", help="revision B's DEF")
    parser.add_argument("--list", metavar="FILE", help="write every changed net with its class to FILE")
    parser.add_argument("--check-clocks", action="store_true",
                        help="fail on any change to a clock net's wiring or connections")
    arguments = parser.parse_args()

    try:
        design_a = read_def(arguments.def_a)
        design_b = read_def(arguments.def_b)
    except DefError as error:
        print(f"FAIL {error}")
        sys.exit(2)
    if design_a["units"] != design_b["units"]:
        print(f"FAIL {arguments.def_a} and {arguments.def_b} have different database units")
        sys.exit(2)
    units = design_a["units"]
    result = compare(design_a, design_b)
    marked_a, unmarked_a = clock_nets(design_a)
    marked_b, unmarked_b = clock_nets(design_b)
    clocks_a, clocks_b = marked_a | unmarked_a, marked_b | unmarked_b
    clocks = clocks_a | clocks_b
    nets_a, nets_b = design_a["nets"], design_b["nets"]

    # SUMMARY
    for path, nets, marked, unmarked in ((arguments.def_a, nets_a, marked_a, unmarked_a),
                                         (arguments.def_b, nets_b, marked_b, unmarked_b)):
        print(f"{path}: {len(nets)} nets, {len(marked) + len(unmarked)} clock nets "
              f"({len(marked)} USE CLOCK, {len(unmarked)} found only through clock pins and buffers)")
    labels = {
        "only_a": "only in A",
        "only_b": "only in B",
        "pins_moved": "rewired with moved or reconnected pins",
        "pins_moved_same_wiring": "moved or reconnected pins, same wiring",
        "collateral": "rewired with no pin moved (collateral)",
        "status_only": "same wiring, other routing status",
    }
    print(f"{'class':42s} {'nets':>6s} {'clock':>6s} {'signal':>6s}")
    for key, label in labels.items():
        names = result[key]
        clock_count = sum(name in clocks for name in names)
        print(f"{label:42s} {len(names):6d} {clock_count:6d} {len(names) - clock_count:6d}")

    for key in ("only_a", "only_b", "pins_moved", "pins_moved_same_wiring", "collateral"):
        for name in result[key]:
            if name in clocks:
                detail = ""
                if name in nets_a and name in nets_b:
                    removed, added = wiring_difference(nets_a[name], nets_b[name])
                    detail = f", {sum(removed.values())} of {len(nets_a[name]['wiring'])} shapes removed, " \
                             f"{sum(added.values())} added"
                print(f"clock net {name}: {labels[key]}{detail}")

    if arguments.list:
        with open(arguments.list, "w", encoding="utf-8") as listing:
            command = " ".join(shlex.quote(word) for word in ["scripts/compare_def_wiring.py", *sys.argv[1:]])
            listing.write(f"# Written by {command}\n")
            listing.write("# class net kind shapes_removed shapes_added extent_of_the_change_um\n")
            for key in ("only_a", "only_b", "pins_moved", "pins_moved_same_wiring", "collateral", "status_only"):
                for name in result[key]:
                    fields = ["-", "-", "-"]
                    if name in nets_a and name in nets_b:
                        removed, added = wiring_difference(nets_a[name], nets_b[name])
                        fields = [sum(removed.values()), sum(added.values()), "-"]
                        if removed or added:
                            box = extent(list(removed) + list(added))
                            fields[2] = "(" + " ".join(f"{value / units:.2f}" for value in box) + ")"
                    kind = "clock" if name in clocks else "signal"
                    listing.write(f"{key} {name} {kind} {' '.join(str(field) for field in fields)}\n")

    if arguments.check_clocks:
        failures = collections.defaultdict(list)
        for name in sorted(clocks_a - set(nets_b)):
            failures[name].append(f"is missing from {arguments.def_b}")
        for name in sorted(clocks_b - set(nets_a)):
            failures[name].append(f"is not in {arguments.def_a}")
        for name in sorted(clocks & set(nets_a) & set(nets_b)):
            net_a, net_b = nets_a[name], nets_b[name]
            if net_a["pins"] != net_b["pins"]:
                failures[name].append("changed its connections")
            if net_a["wiring"] != net_b["wiring"] or net_a["options"] != net_b["options"]:
                removed, added = wiring_difference(net_a, net_b)
                where = ""
                if removed or added:
                    box = extent(list(removed) + list(added))
                    where = " at (" + " ".join(f"{value / units:.2f}" for value in box) + ") um"
                failures[name].append(f"was rerouted: {sum(removed.values())} of {len(net_a['wiring'])} "
                                      f"shapes removed, {sum(added.values())} added{where}")
        for name, reasons in sorted(failures.items()):
            for reason in reasons:
                print(f"FAIL clock net {name} {reason}")
        if failures:
            print(f"FAIL {len(failures)} of {len(clocks)} clock nets differ between {arguments.def_a} "
                  f"and {arguments.def_b}")
            sys.exit(1)
        print(f"PASS the {len(clocks_a)} clock nets of {arguments.def_a} have the same wiring and connections "
              f"in {arguments.def_b}")


if __name__ == "__main__":
    main()
