"""Sign-off's SPEF at each extraction corner of a level, taken only when that run read the handed-off database.

python3 scripts/handoff_parasitics.py --root ROOT --level LEVEL --odb 6_final.odb --signoff SIGNOFF_OUT [--out DIR --sources SOURCES.tsv]
"""

import argparse
import hashlib
import json
import os
import shutil
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--out")
parser.add_argument("--sources")
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff: {args.level}: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# provenance
# Sign-off records the sha256 of every input in its report. A SPEF is taken only from a run whose
# recorded database is the one handed off, since a later ECO round changes the wires.
report = os.path.join(args.signoff, "report.json")
if not os.path.isfile(report):
    fail(f"no sign-off report {report}")
with open(report) as stream:
    inputs = json.load(stream).get("inputs", {})
database = os.path.relpath(args.odb, args.root)
if database not in inputs:
    read = sorted(name for name in inputs if name.endswith(".odb")) or ["no database"]
    fail(f"the sign-off run in {args.signoff} did not read {database} (it read {', '.join(read)})")
if inputs[database] != sha256(args.odb):
    fail(f"{database} has changed since the sign-off run in {args.signoff}")

for corner, name in CORNERS.items():
    spef = os.path.join(args.signoff, "parasitics", f"{name}.spef")
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        fail(f"{spef} is missing or empty")
    with open(spef) as stream:
        header = [next(stream, "") for _ in range(4)]
    if f'*DESIGN "{args.level}"' not in "".join(header):
        fail(f"{spef} is not of {args.level}")
    if args.out:
        target = os.path.join(args.out, f"{args.level}_{corner}.spef")
        shutil.copyfile(spef, target)
        print(f"{args.level} {corner}: {os.path.relpath(spef, args.root)}")
        if args.sources:
            with open(args.sources, "a") as stream:
                stream.write(f"{os.path.basename(target)}\tcp {os.path.relpath(spef, args.root)}\n")
if not args.out:
    print(f"{args.level}: sign-off run {os.path.relpath(args.signoff, args.root)} read {database}")
