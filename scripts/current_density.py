"""Supply current density of sign-off's IR runs against the technology LEF's DC limits.

openroad -python -exit -no_splash scripts/current_density.py [--lef TECH.lef] [--scale FACTOR] NAME=SIGNOFF_OUT ...
"""

import argparse
import collections
import csv
import glob
import math
import os
import sys

import odb

# spatial index bins, in database units
BIN = 20000


def read_limits(path):
    """{layer: (type, limit, min_width_um)} from the LEF's DCCURRENTDENSITY AVERAGE statements."""
    limits = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "limit": None, "width": None}
            elif layer and words[0] == "END" and words[1:2] == [layer["name"]]:
                if layer["limit"] is not None:
                    limits[layer["name"]] = (layer["type"], layer["limit"], layer["width"])
                layer = None
            elif layer and words[0] == "TYPE":
                layer["type"] = words[1]
            elif layer and words[0] == "WIDTH" and len(words) == 3:
                layer["width"] = float(words[1])
            elif layer and words[0] == "DCCURRENTDENSITY":
                # Only the single-value form is in this kit; a width table would need its own reading.
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    sys.exit(f"CURRENT_DENSITY FAIL: unparsed line in {path}: {line}")
                layer["limit"] = float(words[2])
    return limits


def bins(box):
    for x in range(box[0] // BIN, box[2] // BIN + 1):
        for y in range(box[1] // BIN, box[3] // BIN + 1):
            yield x, y


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def via_cuts(via):
    """Cut layer and cut count of a block or tech via."""
    if via.hasParams():
        params = via.getViaParams()
        return params.getCutLayer().getName(), params.getNumCutRows() * params.getNumCutCols()
    cuts = [box for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"]
    if not cuts:
        return None, 0
    return cuts[0].getTechLayer().getName(), len(cuts)


def read_shapes(database_path, nets):
    """Per net: wire boxes by layer and bin, and vias by layer pair and bin."""
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    shapes = {}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"CURRENT_DENSITY FAIL: {database_path} has no net {name}")
        wires = collections.defaultdict(list)
        vias = collections.defaultdict(list)
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    pair = frozenset((via.getBottomLayer().getName(), via.getTopLayer().getName()))
                    cut, count = via_cuts(via)
                    entry = {"box": rect, "cut": cut, "cuts": count, "current": 0.0, "rows": 0}
                    for key in bins(rect):
                        vias[pair, key].append(entry)
                else:
                    boxes.append((box.getTechLayer().getName(), rect))
        # Supply pins count as wire: signoff turns them into wires before it solves. Cell and macro
        # supply pins are nodes of the grid too.
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    boxes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
        for layer, rect in boxes:
            for key in bins(rect):
                wires[layer, key].append(rect)
        shapes[name] = (wires, vias)
    return unit, shapes


def judge(level, out, database_path, limits, scale):
    files = sorted(glob.glob(os.path.join(out, "ir", "*.current.csv")))
    if not files:
        print(f"{level}: no ir/*.current.csv in {out}")
        return False
    nets = {os.path.basename(path)[: -len(".current.csv")]: path for path in files}
    unit, shapes = read_shapes(database_path, nets)
    passed = True
    for net, path in nets.items():
        wires, vias = shapes[net]
        worst = {}
        over = collections.Counter()
        rows = collections.Counter()
        unmatched = collections.Counter()
        counted_vias = {}
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                print(f"{level} {net}: unexpected header in {path}: {header}")
                return False
            for number, row in enumerate(reader, 2):
                try:
                    layer_a, layer_b = row[0], row[3]
                    a = (round(float(row[1]) * unit), round(float(row[2]) * unit))
                    b = (round(float(row[4]) * unit), round(float(row[5]) * unit))
                    amperes = abs(float(row[6])) * scale
                except (IndexError, ValueError):
                    print(f"{level} {net}: unparsed line {number} of {path}: {row}")
                    return False
                if layer_a == layer_b:
                    if layer_a not in limits:
                        print(f"{level} {net}: layer {layer_a} has no DCCURRENTDENSITY in the LEF")
                        return False
                    rows[layer_a] += 1
                    near = wires.get((layer_a, (a[0] // BIN, a[1] // BIN)), [])
                    candidates = [rect for rect in near if inside(a, rect) and inside(b, rect)]
                    if not candidates:
                        # a resistor across two shapes of a cell's pin
                        candidates = [rect for rect in near if inside(a, rect) or inside(b, rect)]
                    if candidates:
                        if a[1] == b[1] and a[0] != b[0]:
                            width = min(rect[3] - rect[1] for rect in candidates) / unit
                        elif a[0] == b[0] and a[1] != b[1]:
                            width = min(rect[2] - rect[0] for rect in candidates) / unit
                        else:
                            width = min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in candidates) / unit
                    else:
                        unmatched[layer_a] += 1
                        width = limits[layer_a][2]
                    ratio = amperes * 1e3 / width / limits[layer_a][1]
                    if ratio > 1:
                        over[layer_a] += 1
                    if ratio > worst.get(layer_a, (-1,))[0]:
                        worst[layer_a] = (ratio, amperes, f"{width:g} um wide, ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
                    continue

                # A via is drawn as several resistors to the nodes around it, so its current is the sum
                # of theirs, taken without sign.
                pair = frozenset((layer_a, layer_b))
                candidates = {id(entry): entry for point in (a, b)
                              for entry in vias.get((pair, (point[0] // BIN, point[1] // BIN)), [])
                              if inside(a, entry["box"]) or inside(b, entry["box"])}
                if candidates:
                    middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                    entry = min(candidates.values(), key=lambda entry: math.dist(
                        middle, ((entry["box"][0] + entry["box"][2]) / 2, (entry["box"][1] + entry["box"][3]) / 2)))
                    entry["current"] += amperes
                    entry["rows"] += 1
                    counted_vias[id(entry)] = entry
                else:
                    key = f"{layer_a}-{layer_b}"
                    unmatched[key] += 1
                    counted_vias[f"row{number}"] = {"box": a + b, "cut": None, "cuts": 1, "current": amperes,
                                                   "rows": 1, "pair": (layer_a, layer_b)}

        for entry in counted_vias.values():
            cut = entry["cut"]
            if cut is None:
                # A resistor that no via of the net covers is judged as one cut of the first cut layer between.
                cut = cut_between(limits, *entry["pair"])
            if cut not in limits:
                print(f"{level} {net}: cut layer {cut} has no DCCURRENTDENSITY in the LEF")
                return False
            rows[cut] += entry["rows"]
            ratio = entry["current"] * 1e3 / max(1, entry["cuts"]) / limits[cut][1]
            if ratio > 1:
                over[cut] += 1
            if ratio > worst.get(cut, (-1,))[0]:
                box = entry["box"]
                worst[cut] = (ratio, entry["current"], f"{entry['cuts']} cuts at ({box[0] / unit:g}, {box[1] / unit:g})")

        print(f"\n{level} {net}: {path}")
        print(f"{'layer':10} {'limit':>10} {'worst':>8} {'current_mA':>11} {'over':>6} {'rows':>8} {'no_shape':>8}  where")
        for layer in sorted(worst, key=lambda name: list(limits).index(name)):
            ratio, amperes, where = worst[layer]
            kind = "mA/um" if limits[layer][0] == "ROUTING" else "mA/cut"
            print(f"{layer:10} {limits[layer][1]:>4g} {kind:6} {ratio:7.1%} {amperes * 1e3:11.4f} {over[layer]:6d} "
                  f"{rows[layer]:8d} {unmatched[layer]:8d}  {where}")
        for key in sorted(key for key in unmatched if "-" in key):
            print(f"{key}: {unmatched[key]} resistors under no via of the net, judged as one cut each")
        if not worst:
            print(f"{level} {net}: no resistor in {path}")
            passed = False
        if any(over.values()):
            passed = False
            print(f"{level} {net}: over the limit on " + ", ".join(f"{layer} ({count})" for layer, count in over.items() if count))
    return passed


def cut_between(limits, lower, upper):
    names = list(limits)
    if lower in names and upper in names:
        first, last = sorted((names.index(lower), names.index(upper)))
        for name in names[first + 1:last]:
            if limits[name][0] == "CUT":
                return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies every current (planted faults)")
    parser.add_argument("levels", nargs="+", help="NAME=SIGNOFF_OUT")
    arguments = parser.parse_args()

    limits = read_limits(arguments.lef)
    if not limits:
        sys.exit(f"CURRENT_DENSITY FAIL: no DCCURRENTDENSITY in {arguments.lef}")
    print(f"limits from {arguments.lef}: " + ", ".join(f"{name} {value[1]:g}" for name, value in limits.items()))
    print("Segment widths come from the net's wires and pins in layout/final.odb, the narrowest shape that holds "
          "both ends (else either end); a segment on no shape is judged at the layer's minimum width.")

    failed = []
    for level in arguments.levels:
        name, _, out = level.partition("=")
        database = os.path.join(out, "layout", "final.odb")
        if not os.path.isfile(database):
            print(f"{name}: no {database}")
            failed.append(name)
            continue
        if not judge(name, out, database, limits, arguments.scale):
            failed.append(name)
    if failed:
        print(f"CURRENT_DENSITY FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("CURRENT_DENSITY PASS")


main()
