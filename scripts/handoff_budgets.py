"""Hold budgets that follow the corner, in the partition's budget file of each corner.

python3 scripts/handoff_budgets.py --sdc constraints/ntff_part_ports.sdc slow=FILE typ=FILE fast=FILE
"""

import argparse
import fnmatch
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("files", nargs="+", metavar="CORNER=FILE")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def block(text, start):
    """The text inside the braces that open at start, and the index after them."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    sys.exit(f"handoff budgets: unbalanced braces in {args.sdc}")


# corner test of the port SDC
# Each branch gives the minimum output delay of some ports. The condition matches SIGNOFF_CORNER
# against a pattern, and the other corners take the else branch.
text = open(args.sdc).read()
found = re.search(r"^\s*if\s+\{", text, re.M)
while found and "SIGNOFF_CORNER" not in block(text, found.end() - 1)[0]:
    found = re.compile(r"^\s*if\s+\{", re.M).search(text, found.end())
if not found:
    sys.exit(f"handoff budgets: {args.sdc} has no test of SIGNOFF_CORNER, so there is nothing to check")
condition, after = block(text, found.end() - 1)
pattern = re.search(r"string\s+match\s+(\S+)\s+\$::env\(SIGNOFF_CORNER\)", condition)
if not pattern:
    sys.exit(f"handoff budgets: cannot read the corner test {{{condition}}} in {args.sdc}")
matched, after = block(text, text.index("{", after))
otherwise = block(text, text.index("{", re.compile(r"\s*else\s*").match(text, after).end()))[0]

hold_rule = re.compile(r"set_output_delay\s+\{\*\}\$\w+\s+-min\s+(-?[0-9.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]")


def rules(branch):
    found = [(float(value), ports.strip("{}").split()) for value, ports in hold_rule.findall(branch)]
    if not found:
        sys.exit(f"handoff budgets: a branch of the corner test in {args.sdc} sets no minimum output delay")
    return found


branches = {True: rules(matched), False: rules(otherwise)}

# budget files
line_rule = re.compile(r"^set_output_delay\s+(-?[0-9.]+)\s.*\s-min\s.*\[get_ports\s+\{([^}]+)\}\]\s*$")
counts = {}
files = dict(item.split("=", 1) for item in args.files)
for corner in CORNERS:
    if corner not in files:
        fail(f"{corner}: no budget file given")
for corner, path in files.items():
    if corner not in CORNERS:
        sys.exit(f"handoff budgets: unknown corner {corner}")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{corner}: {error}")
        continue
    header = [line for line in lines if line.startswith("#")]
    if not any(f"at the {corner} corner" in line for line in header):
        fail(f"{corner}: the header of {path} does not name the {corner} corner")
    holds = {}
    for line in lines:
        hit = line_rule.match(line)
        if hit:
            holds.setdefault(hit.group(2), []).append(float(hit.group(1)))

    # expected against written
    expected = {}
    for value, patterns in branches[fnmatch.fnmatchcase(CORNERS[corner], pattern.group(1))]:
        for port in holds:
            if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), name) for name in patterns):
                expected[port] = value
    if not expected:
        fail(f"{corner}: {path} gives no port of the corner test a minimum output delay")
        continue
    wrong = {}
    for port, value in sorted(expected.items()):
        written = holds[port]
        key = (value, tuple(written))
        if len(written) != 1 or abs(written[0] - value) > 5e-5:
            wrong.setdefault(key, []).append(port)
    for (value, written), ports in sorted(wrong.items()):
        shown = ", ".join(f"{delay:.3f}" for delay in written)
        fail(f"{corner}: {len(ports)} of {len(expected)} ports ({ports[0]} first) have a minimum output delay of "
             f"{shown} ns, where {args.sdc} gives {value:.3f} ns at {CORNERS[corner]}")
    if not wrong:
        values = sorted(set(expected.values()))
        print(f"handoff budgets: {corner}: {len(expected)} ports at {', '.join(f'{v:.3f}' for v in values)} ns, "
              f"as {args.sdc} gives at {CORNERS[corner]}")
    counts[corner] = sorted(expected)

if len({tuple(ports) for ports in counts.values()}) > 1:
    fail("the corners' files do not give the same ports a corner budget")
print("HANDOFF_BUDGETS FAIL" if failures else "HANDOFF_BUDGETS PASS")
sys.exit(1 if failures else 0)
