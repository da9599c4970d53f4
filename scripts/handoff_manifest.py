"""Manifest of one level's hand-off folder: every file with its size, sha1, source, run and commit.

python3 scripts/handoff_manifest.py FOLDER --run RUN --commit SHA --tree clean|dirty [--sources SOURCES.tsv]
"""

import argparse
import hashlib
import os
import sys

NAME = "MANIFEST.tsv"

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--tree", required=True, choices=["clean", "dirty"])
parser.add_argument("--sources")
args = parser.parse_args()

if len(args.commit) != 40 or any(char not in "0123456789abcdef" for char in args.commit):
    sys.exit(f"handoff: no commit ({args.commit!r})")

# Copied files name where they came from. Files that the hand-off writes name the script.
sources = {}
if args.sources:
    with open(args.sources) as stream:
        for line in stream:
            if line.strip():
                name, source = line.rstrip("\n").split("\t", 1)
                sources[name] = source

rows = []
for name in sorted(os.listdir(args.folder)):
    path = os.path.join(args.folder, name)
    if name == NAME or not os.path.isfile(path):
        continue
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    rows.append([name, str(os.path.getsize(path)), digest.hexdigest(), sources.get(name, "-"),
                 args.run, args.commit, args.tree])

unlisted = sorted(set(sources) - {row[0] for row in rows})
if unlisted:
    sys.exit(f"handoff: {args.folder} lacks {' '.join(unlisted)}")
if not rows:
    sys.exit(f"handoff: {args.folder} is empty")

with open(os.path.join(args.folder, NAME), "w") as stream:
    stream.write("file\tbytes\tsha1\tsource\trun\tcommit\ttree\n")
    for row in rows:
        stream.write("\t".join(row) + "\n")
print(f"{os.path.join(args.folder, NAME)}: {len(rows)} files, run {args.run}, commit {args.commit[:12]} ({args.tree})")
