"""Lists the gates that the strict antenna deck marks, one line a gate, and fails on any.

Usage: antenna_strict.py REPORT.lyrdb TOPCELL

A report without the deck's last rules, with another top cell or that cannot be read fails too.
Each marker is a gate; the deck marks it again at every higher layer that does not reach a diode,
so a gate is listed once, at its lowest marked rule, with its cumulative ratio there.
"""

import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"])
ORDER = ["Ant.a", "Ant.c"] + [f"Ant.{kind}_{layer}" for layer in METALS + VIAS for kind in "bedf"]


def fail(message):
    sys.exit(f"FAIL antenna: {message}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_strict.py REPORT.lyrdb TOPCELL")
    path, top = sys.argv[1:]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.findtext("top-cell") != top:
        fail(f"{path} is of top cell '{root.findtext('top-cell')}', not '{top}'")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?$", (category.findtext("description") or "").strip())
            limits[name] = float(found.group(1)) if found else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(f"{path} lacks the rules {', '.join(missing)}: the deck did not finish")

    gates = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        if rule not in limits or polygon is None:
            fail(f"unparsed marker in {path}: rule '{rule}', values {values[:2]}")
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = ratios.get(RATIO_KEYS.get(layer, ""))
        rank = ORDER.index(rule) if rule in ORDER else len(ORDER)
        if polygon not in gates or rank < gates[polygon][0]:
            gates[polygon] = (rank, rule, ratio)

    for polygon, (_, rule, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][2] or 0)):
        points = [tuple(map(float, point.split(","))) for point in polygon.split(":", 1)[1].strip(" ()").split(";")]
        x = min(point[0] for point in points)
        y = min(point[1] for point in points)
        figure = f"cumulative ratio {ratio:.1f}, limit {limits[rule]:g}" if ratio is not None else "marked"
        print(f"FAIL {rule} gate polygon at ({x:.3f}, {y:.3f}) um: {figure}")
    markers = sum(1 for _ in root.iter("item"))
    if gates:
        worst = max((ratio or 0) for _, _, ratio in gates.values())
        sys.exit(f"FAIL antenna: {len(gates)} gate polygons marked ({markers} markers), worst cumulative ratio {worst:.1f}")
    print(f"PASS antenna: no gate polygon marked by the strict deck in {path} ({len(limits)} rules)")


if __name__ == "__main__":
    main()
