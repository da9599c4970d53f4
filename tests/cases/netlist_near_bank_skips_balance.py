"""Planted fault for scripts/latency_netlist.sh: in a copy of the top's final netlist, the balance
register of bank 2's update valid is bypassed. The valid then reaches the near bank 2 a cycle ahead
of its index and sample, and the script must report bank 2 off its 12 cycles.

python3 netlist_near_bank_skips_balance.py TOP_NETLIST.v FAULTY_COPY.v
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The register feeds u_part1, whose local bank 0 is bank 2.
flop = re.search(r"^(\s*\w+\s+\\g_balance\[0\]\.u_balance/upd_valid\[0\]\S*\s*\()(.*?)\);", text, re.M | re.S)
if not flop:
    sys.exit("no balance register g_balance[0].u_balance/upd_valid[0] in " + source)
pins = dict(re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", flop.group(2) + ")", re.S))
if "D" not in pins or "Q" not in pins:
    sys.exit("the balance register has no D or Q connection: " + flop.group(0))
data, output = pins["D"].strip(), pins["Q"].strip()

# Q goes to a dangling wire, and the net it drove takes D directly.
body = re.sub(r"\.Q\(\s*" + re.escape(output) + r"\s*\)", ".Q(planted_fault_open)", flop.group(2))
patched = flop.group(1) + body + ");"
module_end = text.index("endmodule", flop.end())
text = (text[:flop.start()] + "\n wire planted_fault_open;\n" + patched
        + text[flop.end():module_end] + f" assign {output} = {data} ;\n" + text[module_end:])
open(target, "w").write(text)
print(f"bypassed g_balance[0].u_balance/upd_valid[0]: {output} now driven by {data}")
