"""Planted fault for scripts/handoff_budgets.py: the slow corner's budget file as a hand-off written
without SIGNOFF_CORNER gives it, with the typical corner's minimum output delays in place of its own.
The check must fail on the slow corner's file alone.

python3 budgets_slow_without_corner.py SLOW.sdc TYP.sdc FAULTY_SLOW.sdc
"""

import re
import sys

slow, typ, target = sys.argv[1:4]
hold = re.compile(r"^set_output_delay\s+(-?[0-9.]+)(\s.*\s-min\s.*\[get_ports\s+\{([^}]+)\}\]\s*)$")

typical = {}
for line in open(typ).read().splitlines():
    found = hold.match(line)
    if found:
        typical[found.group(3)] = found.group(1)

lines = []
changed = 0
for line in open(slow).read().splitlines():
    found = hold.match(line)
    if found and found.group(3) in typical and typical[found.group(3)] != found.group(1):
        line = f"set_output_delay {typical[found.group(3)]}{found.group(2)}"
        changed += 1
    lines.append(line)
if not changed:
    sys.exit(f"{slow} and {typ} give every port the same minimum output delay")
open(target, "w").write("\n".join(lines) + "\n")
print(f"budgets_slow_without_corner: {changed} minimum output delays of {typ} in {target}")
