"""Plants floorplan faults in a placed ntff_top and expects the floorplan check to name each one.

Run with openroad -python: ntff_top_floorplan_faults.py PLACED.odb CONFIG.mk PART.lef WORK_FOLDER
"""

import os
import re
import subprocess
import sys

import odb

placed, config, part_lef, work = sys.argv[1:5]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.makedirs(work, exist_ok=True)

db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

# a partition one track above the corridor's top rail, where it stood in run r21
part = min((inst for inst in block.getInsts() if inst.getMaster().getName() == "ntff_part"),
           key=lambda inst: inst.getBBox().xMin())
part.setPlacementStatus("PLACED")
part.setLocation(part.getBBox().xMin(), part.getBBox().yMin() - 840)
part.setPlacementStatus("FIRM")

# a face port pin 200 um west of its gap
pin = block.findBTerm("fs_valid")
bpin = pin.getBPins()[0]
box = bpin.getBoxes()[0]
layer = box.getTechLayer()
shape = (box.xMin() - 200 * unit, box.yMin(), box.xMax() - 200 * unit, box.yMax())
odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(pin)
odb.dbBox_create(bpin, layer, *shape)
bpin.setPlacementStatus("FIRM")

bad_odb = os.path.join(work, "floorplan_faults.odb")
odb.write_db(db, bad_odb)

# The check starts its own OpenROAD, which must not inherit this interpreter's Python paths.
environment = {name: value for name, value in os.environ.items() if not name.startswith("PYTHON")}
command = ["python3", os.path.join(root, "scripts/check_floorplan.py"), "top", bad_odb, "--config", config,
           "--part-lef", part_lef]
result = subprocess.run(command, capture_output=True, text=True, env=environment)
print(result.stdout)
expected = {
    "partition site": r"MISS macros: " + re.escape(part.getName()) + r" at .* planned",
    "rail": r"MISS rails: \d+ Metal1 rails overlap a partition",
    "face port pin": r"MISS pins: fs_valid at x [\d.]+ is outside the face port's gap",
    "north group": r"MISS pins: the north group is centred at x",
}
missing = [name for name, pattern in expected.items() if not re.search(pattern, result.stdout)]
if result.returncode == 0 or missing:
    print(f"ntff_top_floorplan_faults: FAIL, not caught: {', '.join(missing) or 'the check passed'}")
    sys.exit(1)
print("ntff_top_floorplan_faults: PASS, every planted fault was named")
