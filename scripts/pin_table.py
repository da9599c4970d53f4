"""Pin table of a routed database, as TSV and as a reStructuredText table, with its block placements.

openroad -python -exit -no_splash scripts/pin_table.py DATABASE.odb PINS.tsv PINS.rst [--blocks BLOCKS.tsv]
"""

import argparse
import sys

import odb

SIDES = ["north", "east", "south", "west"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("tsv")
parser.add_argument("rst")
parser.add_argument("--blocks")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / unit:.3f}"


# The side is the die edge that the shape touches. Supply straps that run across the block
# touch two opposite edges and are listed with both.
def side_of(box):
    touched = []
    if box.yMax() >= die.yMax():
        touched.append("north")
    if box.xMax() >= die.xMax():
        touched.append("east")
    if box.yMin() <= die.yMin():
        touched.append("south")
    if box.xMin() <= die.xMin():
        touched.append("west")
    return " ".join(touched) if touched else "inside"


def along(side, box):
    if side.split()[0] in ("north", "south"):
        return box.xMax() - box.xMin()
    if side.split()[0] in ("east", "west"):
        return box.yMax() - box.yMin()
    return min(box.xMax() - box.xMin(), box.yMax() - box.yMin())


def order(row):
    first = row["side"].split()[0]
    rank = SIDES.index(first) if first in SIDES else len(SIDES)
    position = row["y"] if first in ("east", "west") else row["x"]
    return rank, position, row["name"]


rows = []
for bterm in block.getBTerms():
    direction = DIRECTIONS.get(bterm.getIoType(), bterm.getIoType().lower())
    use = bterm.getSigType().lower()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            side = side_of(box)
            rows.append({
                "name": bterm.getName(),
                "direction": direction,
                "use": use,
                "side": side,
                "layer": box.getTechLayer().getName(),
                "x": (box.xMin() + box.xMax()) / 2,
                "y": (box.yMin() + box.yMax()) / 2,
                "width": along(side, box),
            })
if not rows:
    sys.exit(f"PIN_TABLE FAIL: {args.database} has no pin shapes")
rows.sort(key=order)

columns = ["pin", "direction", "use", "side", "layer", "x_um", "y_um", "width_um"]
table = [[row["name"], row["direction"], row["use"], row["side"], row["layer"],
          um(row["x"]), um(row["y"]), um(row["width"])] for row in rows]

with open(args.tsv, "w") as stream:
    stream.write("\t".join(columns) + "\n")
    for line in table:
        stream.write("\t".join(line) + "\n")

# simple table
# Pin names go in literals, so bus brackets and underscores need no escapes.
head = ["Pin", "Dir", "Use", "Side", "Layer", "x (um)", "y (um)", "Width (um)"]
cells = [[f"``{line[0]}``"] + line[1:] for line in table]
widths = [max(len(head[index]), *(len(cell[index]) for cell in cells)) for index in range(len(head))]
rule = "  ".join("=" * width for width in widths)
with open(args.rst, "w") as stream:
    stream.write(f"{rule}\n")
    stream.write("  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip() + "\n")
    stream.write(f"{rule}\n")
    for cell in cells:
        stream.write("  ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip() + "\n")
    stream.write(f"{rule}\n")

# blocks and macros
if args.blocks:
    centre = (die.xMin() + die.xMax()) / 2
    with open(args.blocks, "w") as stream:
        stream.write("instance\tmaster\tx_um\ty_um\twidth_um\theight_um\torientation\thalf\n")
        placed = []
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            half = "west" if (box.xMin() + box.xMax()) / 2 < centre else "east"
            placed.append((box.xMin(), box.yMin(), inst.getName(), inst.getMaster().getName(), box, half,
                           inst.getOrient()))
        for _, _, name, master, box, half, orient in sorted(placed):
            stream.write(f"{name}\t{master}\t{um(box.xMin())}\t{um(box.yMin())}\t"
                         f"{um(box.xMax() - box.xMin())}\t{um(box.yMax() - box.yMin())}\t{orient}\t{half}\n")

counts = {}
for row in rows:
    counts[row["side"]] = counts.get(row["side"], 0) + 1
print(f"{block.getName()}: {len(block.getBTerms())} pins, {len(rows)} shapes, "
      + ", ".join(f"{side} {count}" for side, count in counts.items()))
