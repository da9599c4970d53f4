"""Minimum-area markers of a level's DRC, measured again on the level's own merged GDS.

    $PYTHON_EXE scripts/drc_area_markers.py GDS TOPCELL REPORT.lyrdb [REPORT.lyrdb ...]

Sign-off checks a top with its partitions as black boxes: it keeps the partitions' metal near their
edges, for spacing to the top's wires, and leaves their vias out. A wire of a partition that ends in a
via stack within that band is then cut off from the via's pads, and the kit's minimum-area rules
(M1.d to M5.d) mark it although the merged layout is clean. For every such marker this script reads
the GDS that sign-off was given (partitions merged in), merges each metal layer in a window round the
marker with every cell and via below the top, and measures the polygons that the marker touches.
The window clips large polygons, so a measured area is never more than the true one. A marker passes
when some polygon that it touches reaches the rule's minimum; a marker with no polygon under it, a
rule other than the area rules, or an unread line or report fails. Reports with no marker pass.
"""
import re
import sys

import klayout.db as kdb

# rule: (GDS layer, datatype, minimum area in um2), from the kit's rule deck
AREA_RULES = {
    "M1.d": (8, 0, 0.09),
    "M2.d": (10, 0, 0.144),
    "M3.d": (30, 0, 0.144),
    "M4.d": (50, 0, 0.144),
    "M5.d": (67, 0, 0.144),
}
WINDOW_UM = 20.0


def markers(path):
    """(rule, polygon points in um) for each item of a KLayout report database."""
    text = open(path, encoding="utf-8").read()
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']+)'?</category>", item)
        values = re.findall(r"<value>(.*?)</value>", item, re.S)
        if not category or not values:
            raise ValueError(f"{path}: an item without a category or a value")
        for value in values:
            shape = re.fullmatch(r"\s*polygon: \(([^)]*)\)\s*", value)
            if not shape:
                raise ValueError(f"{path}: {category.group(1)}: value not read: {value.strip()}")
            points = [tuple(float(v) for v in pair.split(",")) for pair in shape.group(1).split(";")]
            found.append((category.group(1), points))
    return found


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    gds, top_name, reports = argv[1], argv[2], argv[3:]
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        print(f"DRC_AREA FAIL: no cell {top_name} in {gds}")
        return 1
    dbu = layout.dbu
    failures = 0
    count = 0
    for report in reports:
        try:
            items = markers(report)
        except (OSError, ValueError) as error:
            print(f"DRC_AREA FAIL: {error}")
            return 1
        for rule, points in items:
            count += 1
            where = f"{rule} at ({points[0][0]:.2f}, {points[0][1]:.2f})"
            if rule not in AREA_RULES:
                print(f"{where}: not an area rule, not judged here")
                failures += 1
                continue
            layer, datatype, minimum = AREA_RULES[rule]
            index = layout.find_layer(layer, datatype)
            if index is None:
                print(f"{where}: layer {layer}/{datatype} not in the GDS")
                failures += 1
                continue
            marker = kdb.Region(kdb.Polygon([kdb.Point(round(x / dbu), round(y / dbu)) for x, y in points]))
            window = marker.bbox().enlarged(round(WINDOW_UM / dbu))
            metal = (kdb.Region(top.begin_shapes_rec_overlapping(index, window)) & kdb.Region(window)).merged()
            touched = metal.interacting(marker)
            areas = sorted((polygon.area() * dbu * dbu for polygon in touched.each()), reverse=True)
            if not areas:
                print(f"{where}: no {layer}/{datatype} polygon under the marker")
                failures += 1
            elif areas[0] < minimum:
                print(f"{where}: merged polygon {areas[0]:.4f} um2, under {minimum}")
                failures += 1
            else:
                print(f"{where}: merged polygon {areas[0]:.4f} um2 (at least {minimum}) in the GDS")
    if count == 0:
        print(f"DRC_AREA PASS: the {len(reports)} reports hold no marker")
        return 0
    if failures:
        print(f"DRC_AREA FAIL: {failures} of {count} markers")
        return 1
    print(f"DRC_AREA PASS: {count} markers, each on a polygon of at least its minimum area in {gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
