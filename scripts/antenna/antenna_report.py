#!/usr/bin/env python3
"""Read the report database of the antenna deck (check_antenna_gds.sh) and list its error markers.

Each marker of a cumulative metal or via rule (Ant.b, Ant.d, and Ant.e, Ant.f with their diode limits) is a
gate with the ratios of its net; a gate over a rule at several layers is listed once, at the first layer
over the rule, with its largest cumulative ratio. Markers of the other rules (Ant.a, Ant.c, Ant.g to Ant.i)
are listed by rule and place. Gate places are the centres of their marker polygons, in um, in the cell the
report names.

Usage: antenna_report.py REPORT.lyrdb [PLACES]
PLACES, when given, receives one line per gate: x y rule ratio, for mapping to instances.
Prints FIGURE lines and PASS or FAIL; fails on any marker and on a report it cannot read.
"""
import re
import sys
import xml.etree.ElementTree as ET

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print(f"check_antenna_gds: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {sys.argv[1]} cannot be read: {error}")
    if root.tag != "report-database":
        fail(f"report {sys.argv[1]} is not a report database")
    items = root.find("items")
    if items is None:
        fail("report has no items section")

    gates = {}       # (cell, polygon) -> [first layer index, rule, largest ratio]
    others = []      # (rule, cell, x, y)
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        polygons = [v for v in values if v.startswith(("polygon:", "box:"))]
        if not category or not polygons:
            fail(f"marker without a rule or a shape: {ET.tostring(item, encoding='unicode')[:200]}")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", polygons[0].split(":", 1)[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        x = (min(xs) + max(xs)) / 2
        y = (min(ys) + max(ys)) / 2
        match = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if not match:
            others.append((category, cell, x, y))
            continue
        layer = match.group(2)
        if layer not in LAYER_ORDER:
            fail(f"marker of an unknown layer: {category}")
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        cumulative = [r for name, r in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
        if not cumulative:
            fail(f"marker {category} at ({x:.2f}, {y:.2f}) without ratios")
        key = (cell, polygons[0])
        rank = LAYER_ORDER.index(layer)
        entry = gates.setdefault(key, [rank, category, 0.0, x, y])
        if rank < entry[0]:
            entry[0], entry[1] = rank, category
        entry[2] = max(entry[2], max(cumulative))

    for (cell, _), (rank, category, ratio, x, y) in sorted(gates.items(), key=lambda kv: -kv[1][2]):
        print(f"check_antenna_gds: gate at ({x:.2f}, {y:.2f}) in {cell}: over {category} "
              f"({LAYER_ORDER[rank]}), largest cumulative ratio {ratio:.1f}")
    for category, cell, x, y in others:
        print(f"check_antenna_gds: {category} at ({x:.2f}, {y:.2f}) in {cell}")
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as places:
            for (cell, _), (rank, category, ratio, x, y) in gates.items():
                places.write(f"{x:.3f} {y:.3f} {category} {ratio:.1f} {cell}\n")
    worst = max((entry[2] for entry in gates.values()), default=0.0)
    print(f"FIGURE antenna_gds_gates_over_rule {len(gates)}")
    print(f"FIGURE antenna_gds_other_markers {len(others)}")
    print(f"FIGURE antenna_gds_worst_ratio {worst:.1f}")
    if gates or others:
        fail(f"{len(gates)} gates over a cumulative rule, {len(others)} other markers")
    print("check_antenna_gds: PASS")


if __name__ == "__main__":
    main()
