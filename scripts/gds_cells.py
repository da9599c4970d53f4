"""Cells of a GDS against the netlists that place them, and a merged block against its own GDS.

$PYTHON_EXE scripts/gds_cells.py LAYOUT.gds NETLIST.v [NETLIST.v ...] [--same CELL=BLOCK.gds ...]
"""

import argparse
import collections
import re
import sys

import klayout.db as db

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "always",
            "initial", "function", "endfunction", "task", "endtask", "generate", "endgenerate"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def netlist_cells(path):
    """{cell: instance count} of the masters a netlist instantiates, less the modules it defines."""
    used = collections.Counter()
    defined = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                defined.add(words[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                used[match.group(1)] += 1
    for name in defined:
        used.pop(name, None)
    return used


def instances(cell):
    found = collections.Counter()
    for inst in cell.each_inst():
        found[(inst.cell.name, str(inst.cplx_trans), inst.size())] += 1
    return found


# The block's cell and every cell below it must draw the same geometry in the merged layout.
# The merge can leave a standard cell drawn twice, once from each source, so shapes are
# compared as merged regions rather than counted.
def compare(merged, name, own_path):
    own = db.Layout()
    own.read(own_path)
    top = own.cell(name)
    if top is None:
        return [f"{own_path} has no cell {name}"]
    errors = []
    if merged.cell(name) is None:
        return [f"the merged layout has no cell {name}"]
    if instances(top) != instances(merged.cell(name)):
        errors.append(f"{name}: instances differ from {own_path}")
    for index in top.called_cells() + [top.cell_index()]:
        cell = own.cell(index)
        other = merged.cell(cell.name)
        if other is None:
            errors.append(f"{name}: cell {cell.name} is missing from the merged layout")
            continue
        for layer in own.layer_indexes():
            info = own.get_info(layer)
            found = merged.find_layer(info)
            theirs = db.Region(other.shapes(found)) if found is not None else db.Region()
            if not (db.Region(cell.shapes(layer)) ^ theirs).is_empty():
                errors.append(f"{name}: {cell.name} differs on layer {info} from {own_path}")
        for layer in merged.layer_indexes():
            if own.find_layer(merged.get_info(layer)) is None and not other.shapes(layer).is_empty():
                errors.append(f"{name}: {cell.name} has shapes on {merged.get_info(layer)}, which {own_path} lacks")
    return errors


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--same", action="append", default=[], metavar="CELL=GDS")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"{args.gds}: {layout.cells()} cells, top {' '.join(tops)}")

errors = []
for netlist in args.netlists:
    used = netlist_cells(netlist)
    if not used:
        errors.append(f"{netlist} instantiates no cell")
    missing = []
    for name, count in sorted(used.items()):
        cell = layout.cell(name)
        if cell is None or cell.is_ghost_cell():
            missing.append(name)
            errors.append(f"{name} ({count} instances in {netlist}) is not in the GDS")
        elif cell.bbox().empty():
            errors.append(f"{name} ({count} instances in {netlist}) is empty in the GDS")
    print(f"{netlist}: {len(used)} cells, {sum(used.values())} instances, {len(missing)} missing")

for pair in args.same:
    name, _, path = pair.partition("=")
    found = compare(layout, name, path)
    errors += found
    if not found:
        print(f"{name}: same geometry and instances as {path}")

for error in errors:
    print(f"FAIL: {error}")
print("GDS_CELLS FAIL" if errors else "GDS_CELLS PASS")
sys.exit(1 if errors else 0)
