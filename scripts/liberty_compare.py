"""Compares two revisions of the standard-cell Liberty corner by corner.

Usage: liberty_compare.py [--old DIR] [--new DIR] [--corners LIST] [--cells LIST] [--out FILE]

The old revision defaults to the flow platform's copy and the new one to the kit's. A file that is
missing or cannot be parsed, or that holds no cell, fails.
"""

import argparse
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PREFIX = "sg13g2_stdcell_"

DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
CAPACITANCE = {"capacitance", "rise_capacitance", "fall_capacitance"}
CAPACITANCE_RANGE = {"rise_capacitance_range", "fall_capacitance_range"}
PIN_LIMITS = {"max_transition", "max_capacitance", "max_fanout", "min_capacitance", "min_transition",
              "min_fanout"}
UNITS = {"time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit", "leakage_power_unit",
         "capacitive_load_unit"}
# Relative changes of times are taken only where the old value is at least this large (ns), so that a
# hold constraint near zero does not read as a change of thousands of percent.
TIME_FLOOR = 0.01


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " \n", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ParseError(f"{path}:{line}: cannot read {gap.strip()[:40]!r}")
        line += gap.count("\n")
        position = match.end()
        value = match.group(0)
        yield value, line
        line += value.count("\n")
    if text[position:].strip():
        raise ParseError(f"{path}:{line}: cannot read {text[position:].strip()[:40]!r}")


def unquote(value):
    return value[1:-1] if len(value) >= 2 and value[0] == '"' and value[-1] == '"' else value


def parse(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read {path}: {error}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: file ends inside a group" if expected is None
                             else f"{path}: file ends where {expected!r} was expected")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise ParseError(f"{path}:{line}: {expected!r} expected, found {value!r}")
        index += 1
        return value, line

    def body(group):
        while True:
            if index >= len(stream):
                raise ParseError(f"{path}: group {group.kind} ({group.name()}) from line {group.line} is not closed")
            if stream[index][0] == "}":
                take("}")
                return
            name, line = take()
            if name in "(){}:;,":
                raise ParseError(f"{path}:{line}: attribute or group name expected, found {name!r}")
            mark, _ = take()
            if mark == ":":
                value, _ = take()
                take(";")
                group.simple.setdefault(name, []).append(unquote(value))
            elif mark == "(":
                args = []
                value, _ = take()
                while value != ")":
                    if value != ",":
                        args.append(unquote(value))
                    value, _ = take()
                following, _ = take()
                if following == "{":
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                elif following == ";":
                    group.complex.setdefault(name, []).append(args)
                else:
                    raise ParseError(f"{path}:{line}: '{{' or ';' expected after {name} (...)")
            else:
                raise ParseError(f"{path}:{line}: ':' or '(' expected after {name}, found {mark!r}")

    name, line = take()
    if name != "library":
        raise ParseError(f"{path}:{line}: the file does not begin with a library group")
    take("(")
    library_name, _ = take()
    take(")")
    take("{")
    library = Group("library", [library_name], line)
    body(library)
    if index != len(stream):
        raise ParseError(f"{path}:{stream[index][1]}: text after the end of the library group")
    return library


# TABLES
def numbers(rows, path, where):
    values = []
    shape = []
    for row in rows:
        items = row.replace(",", " ").split()
        try:
            values.extend(float(item) for item in items)
        except ValueError:
            raise ParseError(f"{path}: {where}: table holds a value that is not a number")
        shape.append(len(items))
    return values, shape


class Table:
    def __init__(self, group, templates, path, where):
        template = templates.get(group.name(), {})
        self.index = {}
        for axis in ("index_1", "index_2", "index_3"):
            if axis in group.complex:
                self.index[axis] = numbers(group.complex[axis][0], path, where)[0]
            elif axis in template:
                self.index[axis] = template[axis]
        if "values" not in group.complex:
            raise ParseError(f"{path}: {where}: table without values")
        self.values, self.shape = numbers(group.complex["values"][0], path, where)

    def position(self, flat):
        columns = self.shape[0] if self.shape else 1
        row, column = divmod(flat, columns) if len(self.shape) > 1 else (0, flat)
        point = []
        if "index_1" in self.index and row < len(self.index["index_1"]) and len(self.shape) > 1:
            point.append(self.index["index_1"][row])
        elif "index_1" in self.index and len(self.shape) == 1 and column < len(self.index["index_1"]):
            point.append(self.index["index_1"][column])
        if "index_2" in self.index and len(self.shape) > 1 and column < len(self.index["index_2"]):
            point.append(self.index["index_2"][column])
        return tuple(point)


class Change:
    """Largest absolute and relative change over a set of tables or values."""

    def __init__(self, floor=TIME_FLOOR):
        self.count = 0
        self.floor = floor
        self.absolute = None
        self.relative = None

    def add(self, old, new, where):
        delta = new - old
        if self.absolute is None or abs(delta) > abs(self.absolute[0]):
            self.absolute = (delta, old, new, where)
        if abs(old) >= self.floor and old != 0:
            ratio = delta / abs(old)
            if self.relative is None or abs(ratio) > abs(self.relative[0]):
                self.relative = (ratio, old, new, where)

    def merge(self, other):
        self.count += other.count
        for attribute in ("absolute", "relative"):
            mine, theirs = getattr(self, attribute), getattr(other, attribute)
            if theirs is not None and (mine is None or abs(theirs[0]) > abs(mine[0])):
                setattr(self, attribute, theirs)


def compare_tables(old, new, where):
    """Returns (change or None, index note or None)."""
    note = None
    if old.index != new.index:
        parts = []
        for axis in sorted(set(old.index) | set(new.index)):
            before, after = old.index.get(axis), new.index.get(axis)
            if before != after:
                parts.append(f"{axis} {span(before)} -> {span(after)}")
        note = ", ".join(parts)
    if old.values == new.values:
        return None, note
    change = Change()
    change.count = 1
    if old.shape != new.shape:
        return change, (note + ", " if note else "") + f"shape {old.shape} -> {new.shape}"
    for flat, (before, after) in enumerate(zip(old.values, new.values)):
        if before != after:
            change.add(before, after, f"{where} at {format_point(new.position(flat))}")
    return change, note


def span(values):
    if values is None:
        return "none"
    return f"{len(values)} points {values[0]:g}..{values[-1]:g}"


def format_point(point):
    return "(" + ", ".join(f"{value:g}" for value in point) + ")"


# LIBRARY CONTENT
def templates_of(library, path):
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.name()] = {axis: numbers(group.complex[axis][0], path, group.name())[0]
                                       for axis in ("index_1", "index_2", "index_3") if axis in group.complex}
    return templates


def arc_key(pin, timing):
    related = " ".join(timing.simple.get("related_pin", [""]))
    kind = timing.simple.get("timing_type", ["combinational"])[0]
    sense = timing.simple.get("timing_sense", [""])[0]
    when = re.sub(r"\s+", "", timing.simple.get("when", [""])[0])
    return (pin, related, kind, sense, when)


def power_key(pin, power):
    related = power.simple.get("related_pin", [""])[0]
    when = re.sub(r"\s+", "", power.simple.get("when", [""])[0])
    supply = power.simple.get("related_pg_pin", [""])[0]
    return (pin, related, when, supply)


def numeric(value):
    try:
        return float(value)
    except ValueError:
        return None


def unique(keyed):
    """Numbers repeated keys in file order, so that two arcs with one key still pair up."""
    seen = {}
    result = {}
    for key, value in keyed:
        seen[key] = seen.get(key, 0) + 1
        result[key + (seen[key],)] = value
    return result


def cell_content(cell, templates, path):
    content = {"timing": {}, "power": {}, "pins": {}, "leakage": {}, "other": {}}
    timing, power = [], []
    for name, values in cell.simple.items():
        if name == "cell_leakage_power":
            content["leakage"][("cell_leakage_power",)] = float(values[0])
        else:
            content["other"][("cell", name)] = values
    for leakage in cell.children("leakage_power"):
        when = re.sub(r"\s+", "", leakage.simple.get("when", [""])[0])
        content["leakage"][("when", when)] = float(leakage.simple.get("value", ["0"])[0])
    for group in cell.groups:
        if group.kind not in ("pin", "bus", "bundle", "pg_pin", "leakage_power"):
            content["other"][(group.kind, group.name())] = flatten(group)
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.extend((name, group) for name in group.args)
        elif group.kind in ("bus", "bundle"):
            pins.extend((f"{group.name()}[{pin.name()}]", pin) for pin in group.children("pin"))
    for name, pin in pins:
        attributes = {}
        for key, values in pin.simple.items():
            attributes[key] = values[0]
        for key, values in pin.complex.items():
            attributes[key] = " ".join(",".join(args) for args in values)
        content["pins"][name] = attributes
        for group in pin.children("timing"):
            timing.append((arc_key(name, group), group))
        for group in pin.children("internal_power"):
            power.append((power_key(name, group), group))
        for group in pin.groups:
            if group.kind not in ("timing", "internal_power"):
                content["other"][("pin", name, group.kind, group.name())] = flatten(group)
    for key, group in unique(timing).items():
        where = f"{key[0]} from {key[1] or '-'} {key[2]}{' when ' + key[4] if key[4] else ''}"
        tables = {}
        for table in group.groups:
            tables[table.kind] = Table(table, templates, path, f"{cell.name()} {where} {table.kind}")
        content["timing"][key] = (where, tables)
        for name, values in group.simple.items():
            content["other"][("timing", key, name)] = values
    for key, group in unique(power).items():
        where = f"{key[0]} from {key[1] or '-'}{' when ' + key[2] if key[2] else ''}"
        tables = {}
        for side in group.groups:
            tables[side.kind] = Table(side, templates, path, f"{cell.name()} {where} {side.kind}")
        content["power"][key] = (where, tables)
    return content


def flatten(group):
    items = [(key, tuple(values)) for key, values in sorted(group.simple.items())]
    items += [(key, tuple(tuple(args) for args in values)) for key, values in sorted(group.complex.items())]
    items += [(child.kind, tuple(child.args), flatten(child)) for child in group.groups]
    return tuple(items)


def load(path):
    library = parse(path)
    templates = templates_of(library, path)
    cells = {}
    for cell in library.children("cell"):
        cells[cell.name()] = cell_content(cell, templates, path)
    if not cells:
        raise ParseError(f"{path}: no cell found")
    return library, cells


# REPORT
def emit(out, text=""):
    out.append(text)


def describe(change, unit):
    parts = []
    if change.absolute is not None:
        delta, old, new, where = change.absolute
        parts.append(f"largest {delta:+.4g} {unit} ({old:g} -> {new:g}, {where})")
    if change.relative is not None:
        ratio, old, new, where = change.relative
        parts.append(f"largest relative {100 * ratio:+.2f}% ({old:g} -> {new:g}, {where})")
    return "; ".join(parts) if parts else "no numeric change"


def kind_of(table_name, arc_type):
    if table_name in CONSTRAINT_TABLES:
        for kind in ("setup", "hold", "recovery", "removal", "min_pulse_width", "minimum_period",
                     "skew", "nochange", "non_seq"):
            if arc_type.startswith(kind):
                return kind
        return "constraint"
    return "delay" if table_name.startswith("cell_") else "transition"


def library_section(out, old, new):
    rows = []
    keys = sorted(set(old.simple) | set(new.simple))
    for key in keys:
        before, after = old.simple.get(key), new.simple.get(key)
        if before != after:
            rows.append((key, before, after))
    for key in sorted(set(old.complex) | set(new.complex)):
        before, after = old.complex.get(key), new.complex.get(key)
        if before != after:
            rows.append((key, before, after))
    units = [row for row in rows if row[0] in UNITS]
    defaults = [row for row in rows if row[0].startswith(("default_", "nom_"))]
    others = [row for row in rows if row not in units and row not in defaults]
    unit_keys = sorted(key for key in UNITS if key in old.simple or key in old.complex)
    emit(out, f"  units: {'unchanged (' + ', '.join(unit_keys) + ')' if not units else ''}")
    for key, before, after in units:
        emit(out, f"    {key}: {before} -> {after}")
    emit(out, f"  default limits and nominal conditions: {'unchanged' if not defaults else ''}")
    for key, before, after in defaults:
        emit(out, f"    {key}: {before} -> {after}")
    conditions_old = {group.name(): flatten(group) for group in old.children("operating_conditions")}
    conditions_new = {group.name(): flatten(group) for group in new.children("operating_conditions")}
    if conditions_old == conditions_new:
        emit(out, f"  operating conditions: unchanged ({', '.join(sorted(conditions_new))})")
    else:
        emit(out, "  operating conditions: changed")
        for name in sorted(set(conditions_old) | set(conditions_new)):
            if conditions_old.get(name) != conditions_new.get(name):
                emit(out, f"    {name}: {conditions_old.get(name)} -> {conditions_new.get(name)}")
    templates_old = {(group.kind, group.name()): flatten(group) for group in old.groups
                     if group.kind.endswith("_template")}
    templates_new = {(group.kind, group.name()): flatten(group) for group in new.groups
                     if group.kind.endswith("_template")}
    changed = sorted(key[1] for key in set(templates_old) | set(templates_new)
                     if templates_old.get(key) != templates_new.get(key))
    emit(out, f"  table templates: {len(templates_new)}, changed: {', '.join(changed) or 'none'}")
    other_groups = sorted({group.kind for group in old.groups + new.groups
                           if group.kind not in ("cell", "operating_conditions") and not group.kind.endswith("_template")})
    for kind in other_groups:
        before = [flatten(group) for group in old.children(kind)]
        after = [flatten(group) for group in new.children(kind)]
        if before != after:
            emit(out, f"  library groups {kind}: changed")
    for key, before, after in others:
        emit(out, f"  library attribute {key}: {before} -> {after}")


def corner_section(out, corner, old_cells, new_cells, detail):
    common = sorted(set(old_cells) & set(new_cells))

    # TIMING
    timing_rows = []
    arcs_changed = []
    for cell in common:
        old, new = old_cells[cell], new_cells[cell]
        per_kind = {}
        notes = []
        tables_total = tables_changed = 0
        for key in sorted(set(old["timing"]) | set(new["timing"])):
            if key not in new["timing"]:
                arcs_changed.append(f"{cell} {old['timing'][key][0]}: arc removed")
                continue
            if key not in old["timing"]:
                arcs_changed.append(f"{cell} {new['timing'][key][0]}: arc added")
                continue
            where, tables_old = old["timing"][key]
            _, tables_new = new["timing"][key]
            for name in sorted(set(tables_old) | set(tables_new)):
                if name not in DELAY_TABLES | CONSTRAINT_TABLES:
                    continue
                if name not in tables_old or name not in tables_new:
                    arcs_changed.append(f"{cell} {where}: table {name} "
                                        f"{'added' if name in tables_new else 'removed'}")
                    continue
                tables_total += 1
                change, note = compare_tables(tables_old[name], tables_new[name], f"{where} {name}")
                if note:
                    notes.append(f"{where} {name}: {note}")
                if change is None:
                    continue
                tables_changed += 1
                kind = kind_of(name, key[2])
                per_kind.setdefault(kind, Change()).merge(change)
                if cell in detail:
                    detail[cell].setdefault(corner, []).append(describe(change, "ns"))
        if tables_changed or notes:
            overall = Change()
            for change in per_kind.values():
                overall.merge(change)
            timing_rows.append((cell, tables_changed, tables_total, per_kind, overall, notes))
    timing_rows.sort(key=lambda row: -abs(row[4].absolute[0]) if row[4].absolute else 0)
    emit(out, f"  timing tables: {len(timing_rows)} of {len(common)} cells changed")
    for cell, changed, total, per_kind, overall, notes in timing_rows:
        emit(out, f"    {cell}: {changed} of {total} tables; {describe(overall, 'ns')}")
        for kind in sorted(per_kind):
            emit(out, f"      {kind}: {per_kind[kind].count} tables; {describe(per_kind[kind], 'ns')}")
        for note in notes:
            emit(out, f"      index changed: {note}")
    for text in arcs_changed:
        emit(out, f"    {text}")

    # CAPACITANCE AND LIMITS
    capacitance = Change(floor=0)
    ranges = {"count": 0, "low": Change(floor=0), "high": Change(floor=0), "flat_old": 0, "flat_new": 0,
              "total": 0}
    limit_rows = []
    other = {}
    pin_notes = []
    for cell in common:
        old, new = old_cells[cell]["pins"], new_cells[cell]["pins"]
        for pin in sorted(set(old) | set(new)):
            if pin not in old or pin not in new:
                other.setdefault(f"pin {'added' if pin in new else 'removed'}", set()).add(cell)
                continue
            for key in sorted(set(old[pin]) | set(new[pin])):
                before, after = old[pin].get(key), new[pin].get(key)
                if before == after:
                    continue
                if key in CAPACITANCE:
                    if numeric(before or "") is None or numeric(after or "") is None:
                        other.setdefault(key, set()).add(cell)
                        continue
                    capacitance.count += 1
                    capacitance.add(float(before), float(after), f"{cell}/{pin} {key}")
                    pin_notes.append(f"{cell}/{pin} {key} {before} -> {after} pF")
                elif key in CAPACITANCE_RANGE:
                    ranges["count"] += 1
                elif key in PIN_LIMITS:
                    limit_rows.append(f"{cell}/{pin} {key}: {before} -> {after}")
                else:
                    other.setdefault(key, set()).add(cell)
    emit(out, f"  pin capacitance: {capacitance.count} values changed; {describe(capacitance, 'pF')}")
    for cell in common:
        old, new = old_cells[cell]["pins"], new_cells[cell]["pins"]
        for pin in sorted(set(old) & set(new)):
            for key in sorted(CAPACITANCE_RANGE & set(new[pin])):
                nominal = numeric(new[pin].get(key.replace("_range", ""), new[pin].get("capacitance", "")))
                low, high = (float(value) for value in new[pin][key].split(","))
                ranges["total"] += 1
                ranges["flat_new"] += low == high
                if key in old[pin]:
                    before = [float(value) for value in old[pin][key].split(",")]
                    ranges["flat_old"] += before[0] == before[1]
                if nominal:
                    ranges["low"].add(nominal, low, f"{cell}/{pin} {key}")
                    ranges["high"].add(nominal, high, f"{cell}/{pin} {key}")
                    if cell in detail and new[pin][key] != old[pin].get(key):
                        pin_notes.append(f"{cell}/{pin} {key} ({old[pin].get(key)}) -> ({new[pin][key]}) pF, "
                                         f"{100 * (low / nominal - 1):+.1f}% / {100 * (high / nominal - 1):+.1f}% "
                                         f"of {nominal:g}")
    emit(out, f"  pin capacitance ranges: {ranges['count']} of {ranges['total']} changed; "
              f"{ranges['flat_old']} single-valued before, {ranges['flat_new']} after")
    # The timer takes the low end of a range for early paths and the high end for late ones.
    for side in ("low", "high"):
        change = ranges[side]
        if change.relative is not None:
            ratio, nominal, value, where = change.relative
            emit(out, f"    widest {side} end: {100 * ratio:+.1f}% of the pin capacitance "
                      f"({nominal:g} -> {value:g} pF, {where})")
    emit(out, f"  pin limits (max_transition, max_capacitance, max_fanout): {len(limit_rows)} changed")
    for text in limit_rows:
        emit(out, f"    {text}")

    # POWER
    power = Change()
    power_total = 0
    leakage = Change(floor=0)
    for cell in common:
        old, new = old_cells[cell], new_cells[cell]
        for key in set(old["power"]) & set(new["power"]):
            where, tables_old = old["power"][key]
            _, tables_new = new["power"][key]
            for name in set(tables_old) & set(tables_new):
                power_total += 1
                change, _ = compare_tables(tables_old[name], tables_new[name], f"{cell} {where} {name}")
                if change is not None:
                    power.merge(change)
        for key in set(old["leakage"]) & set(new["leakage"]):
            if old["leakage"][key] != new["leakage"][key]:
                leakage.count += 1
                leakage.add(old["leakage"][key], new["leakage"][key], f"{cell} {' '.join(key)}")
        if set(old["power"]) != set(new["power"]):
            other.setdefault("internal_power groups added or removed", set()).add(cell)
    emit(out, f"  internal power: {power.count} of {power_total} tables changed; "
              f"{describe(power, 'energy units')}")
    emit(out, f"  leakage power: {leakage.count} values changed; {describe(leakage, 'power units')}")

    # OTHER ATTRIBUTES
    for cell in common:
        old, new = old_cells[cell]["other"], new_cells[cell]["other"]
        for key in set(old) | set(new):
            if old.get(key) != new.get(key):
                if key[0] == "cell":
                    label = key[1]
                elif key[0] == "timing":
                    label = f"timing {key[2]}"
                elif key[0] == "pin":
                    label = key[2]
                else:
                    label = key[0]
                other.setdefault(label, set()).add(cell)
    emit(out, "  other attributes changed: " + ("none" if not other else ", ".join(
        f"{label} ({len(cells)} cells)" for label, cells in sorted(other.items()))))
    for cell in detail:
        if cell in common:
            notes = [text for text in pin_notes if text.startswith(cell + "/")]
            notes += [f"{label} changed" for label, cells in sorted(other.items()) if cell in cells]
            detail[cell].setdefault(corner + " other", []).extend(notes)


def main():
    parser = argparse.ArgumentParser(description="Compare two revisions of the standard-cell Liberty.")
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser.add_argument("--old", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--new", default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--cells", default="", help="cells whose changed tables are listed one by one")
    parser.add_argument("--out", help="report file; the report is printed as well")
    arguments = parser.parse_args()

    out = []
    detail = {cell: {} for cell in arguments.cells.split(",") if cell}
    cell_sets = {}
    try:
        for corner in arguments.corners.split(","):
            paths = [os.path.join(folder, f"{PREFIX}{corner}.lib") for folder in (arguments.old, arguments.new)]
            (old_library, old_cells), (new_library, new_cells) = load(paths[0]), load(paths[1])
            revisions = [library.simple.get("revision", ["unknown"])[0].strip("$ ").replace("Revision: ", "")
                         for library in (old_library, new_library)]
            emit(out, f"CORNER {corner}: {revisions[0]} -> {revisions[1]}")
            emit(out, f"  old {paths[0]} ({len(old_cells)} cells)")
            emit(out, f"  new {paths[1]} ({len(new_cells)} cells)")
            cell_sets[corner] = (set(old_cells), set(new_cells))
            removed = sorted(set(old_cells) - set(new_cells))
            added = sorted(set(new_cells) - set(old_cells))
            emit(out, f"  cells removed: {', '.join(removed) or 'none'}")
            emit(out, f"  cells added: {', '.join(added) or 'none'}")
            library_section(out, old_library, new_library)
            corner_section(out, corner, old_cells, new_cells, detail)
            emit(out)
    except (ParseError, ValueError) as error:
        sys.exit(f"FAIL liberty compare: {error}")

    for cell, corners in detail.items():
        emit(out, f"CELL {cell}")
        if not any(cell in sets[1] for sets in cell_sets.values()):
            emit(out, "  not in the new revision")
        for corner in cell_sets:
            entries = corners.get(corner, [])
            emit(out, f"  {corner}: {len(entries) or 'no'} timing tables changed")
            for text in entries + corners.get(corner + " other", []):
                emit(out, f"    {text}")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
