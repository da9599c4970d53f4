"""Planted fault for scripts/gds_cells.py: in a copy of the top's final netlist, one sg13g2_a21o_1 is
upsized to sg13g2_a21o_2, as an ECO might leave it, and the block's GDS holds no layout of that cell.
The check must fail on sg13g2_a21o_2 and on nothing else.

python3 netlist_unmerged_cell.py TOP_NETLIST.v FAULTY_COPY.v
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

if re.search(r"^\s*sg13g2_a21o_2\s", text, re.M):
    sys.exit("the netlist already uses sg13g2_a21o_2 in " + source)
text, count = re.subn(r"^(\s*)sg13g2_a21o_1(\s)", r"\1sg13g2_a21o_2\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no sg13g2_a21o_1 in " + source)
open(target, "w").write(text)
