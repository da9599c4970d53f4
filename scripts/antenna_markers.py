"""Lists the markers of the strict antenna deck (scripts/antenna_check.sh) by gate.

    openroad -python -exit -no_splash scripts/antenna_markers.py REPORT.lyrdb TOPCELL ODB|-

One line per marked gate: its first rule, the cumulative ratio there and its largest one, the cell of
the GDS that holds the marker with the marker's centre in that cell's coordinates, and, for a marker in
the top cell, the instance of ODB under that centre (none with -). Each rule's limit is read from its
description in the report. The last line is ANTENNA PASS (no marker) or
ANTENNA FAIL. An item without a category or a polygon, or a report without its categories, fails.
"""
import re
import sys

import odb

# cumulative ratio that each metal rule compares with its limit
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
ORDER = list(RATIO)


def items(path):
    text = open(path, encoding="utf-8").read()
    if "<categories>" not in text or "Ant.b_Metal1" not in text:
        raise ValueError(f"{path}: not a report of the antenna deck")
    limits = {}
    for name, description in re.findall(r"<name>(Ant\.\w+)</name>\s*<description>([^<]*)</description>", text):
        limit = re.search(r"(?:=|:) *(\d+(?:\.\d+)?)\.?$", description.strip())
        if not limit and name.startswith("Ant.b_"):
            raise ValueError(f"{path}: no limit in the description of {name}")
        if limit:
            limits[name] = float(limit.group(1))
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']+)'?</category>", item)
        cell = re.search(r"<cell>([^<]*)</cell>", item)
        polygon = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
        if not category or not cell or not polygon:
            raise ValueError(f"{path}: an item without a category, a cell or a polygon")
        points = [tuple(float(c) for c in p.split(",")) for p in polygon.group(1).split(";")]
        values = dict((k, float(v)) for k, v in re.findall(r"<value>\[#(\w+)\] float: ([-\d.e+]+)</value>", item))
        found.append((category.group(1), cell.group(1), points, values))
    return limits, found


def holder(block, x, y):
    """Name of the instance under (x, y) um, macros before standard cells."""
    unit = block.getDbUnitsPerMicron()
    px, py = round(x * unit), round(y * unit)
    cells = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
            cells.append((0 if inst.getMaster().isBlock() else 1, inst.getName()))
    return sorted(cells)[0][1] if cells else "no instance"


def main():
    report, topcell, path = sys.argv[1:4]
    gates = {}
    limits, marked = items(report)
    for category, cell, points, values in marked:
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        key = (cell, round(cx, 3), round(cy, 3))
        gate = gates.setdefault(key, {"rules": [], "values": {}})
        gate["rules"].append(category)
        gate["values"].update(values)
    block = None
    if gates and path != "-":
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
    for (cell, cx, cy), gate in sorted(gates.items()):
        metal = [r.split("_", 1)[1] for r in gate["rules"] if r.startswith("Ant.b_") and r.split("_", 1)[1] in RATIO]
        first = min(metal, key=ORDER.index) if metal else None
        where = holder(block, cx, cy) if cell == topcell and block else f"cell {cell}"
        if first:
            largest = max(gate["values"].get(RATIO[m], 0.0) for m in metal)
            print(f"FAIL: {where} gate at ({cx}, {cy}) in {cell}: {gate['values'].get(RATIO[first], 0.0):.0f} on {first}"
                  f" (largest {largest:.0f}), against {limits['Ant.b_' + first]:.0f}; rules {' '.join(sorted(set(gate['rules'])))}")
        else:
            print(f"FAIL: {where} gate at ({cx}, {cy}) in {cell}: rules {' '.join(sorted(set(gate['rules'])))}")
    if gates:
        print(f"ANTENNA FAIL: {len(gates)} gates marked")
        sys.exit(1)
    print("ANTENNA PASS: no gate marked")


if __name__ == "__main__":
    main()
