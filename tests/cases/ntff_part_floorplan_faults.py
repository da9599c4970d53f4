"""Plants floorplan faults in a placed ntff_part and expects the floorplan check to name each one.

Run with openroad -python: ntff_part_floorplan_faults.py PLACED.odb CONFIG.mk WORK_FOLDER
"""

import os
import re
import subprocess
import sys

import odb

placed, config, work = sys.argv[1:4]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.makedirs(work, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# a south SRAM turned with its pins away from the channel
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().yMin())
south = macros[0]
corner = (south.getBBox().xMin(), south.getBBox().yMin())
south.setPlacementStatus("PLACED")
south.setOrient("R0")
south.setLocation(*corner)
south.setPlacementStatus("LOCKED")

# a cell in the halo under a north SRAM
north = macros[-1].getBBox()
cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
cell.setLocation(north.xMin() + 100 * unit, north.yMin() - 6 * unit)

# a far_ pin one track off its own pin
far = block.findBTerm("far_upd_index[3]")
bpin = far.getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
shape = (box.xMin(), box.yMin() + 420, box.xMax(), box.yMax() + 420)
odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(far)
odb.dbBox_create(bpin, layer, *shape)
bpin.setPlacementStatus("FIRM")

# a cell whose ground pin is cut from the grid
loose = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getName() != cell.getName())
ground = next(iterm for iterm in loose.getITerms() if iterm.getSigType() == "GROUND")
ground.disconnect()

# a scan flop cut from its chain
cut = next(inst for inst in block.getInsts()
           if inst.getMaster().getName().startswith("sg13g2_sdf") and inst.findITerm("SCD").getNet() is not None)
cut.findITerm("SCD").disconnect()

bad_odb = os.path.join(work, "floorplan_faults.odb")
odb.write_db(db, bad_odb)

# signals allowed onto TopMetal1
with open(config) as source:
    settings = re.sub(r"(export MAX_ROUTING_LAYER\s*=\s*)\S+", r"\1TopMetal1", source.read())
bad_config = os.path.join(work, "floorplan_faults.mk")
with open(bad_config, "w") as out:
    out.write(settings)

# The check starts its own OpenROAD, which must not inherit this interpreter's Python paths.
environment = {name: value for name, value in os.environ.items() if not name.startswith("PYTHON")}
command = ["python3", os.path.join(root, "scripts/check_floorplan.py"), "part", bad_odb, "--config", bad_config]
result = subprocess.run(command, capture_output=True, text=True, env=environment)
print(result.stdout)
expected = {
    "orientation": r"MISS macros: .* in the south row is R0",
    "halo": r"MISS keep-outs: 1 cells inside SRAM halos, first " + re.escape(cell.getName()),
    "alignment": r"MISS alignment: far_upd_index\[3\] .* does not match upd_index\[3\]",
    "layers": r"MISS settings: MAX_ROUTING_LAYER is TopMetal1",
    "supply": r"MISS supply: 1 supply pins on no supply net, first " + re.escape(loose.getName()),
    "scan chain": r"MISS chains: 1 scan data pins float, first " + re.escape(cut.getName()),
}
missing = [name for name, pattern in expected.items() if not re.search(pattern, result.stdout)]
if result.returncode == 0 or missing:
    print(f"floorplan faults: FAIL (exit {result.returncode}, not reported: {' '.join(missing) or 'none'})")
    sys.exit(1)
print(f"floorplan faults: PASS ({len(expected)} planted faults reported)")
