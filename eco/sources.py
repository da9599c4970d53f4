#!/usr/bin/env python3
"""Copy the RTL and bench into OUT, apply the ECO's patches, and write design files that name the copies."""
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "designs", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder under the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = Path.cwd()
    out = Path(args.out)
    if out.is_absolute() or not (root / "design.json").exists():
        sys.exit("eco/sources.py runs from the project root, with --out relative to it")

    # A copy made from the same content is left alone, since runs may be reading it.
    digest = hashlib.sha1()
    inputs = [root / name for name in COPIED] + [root / patch for patch in args.patches]
    for path in inputs:
        for file in sorted(path.rglob("*")) if path.is_dir() else [path]:
            if file.is_file():
                digest.update(str(file.relative_to(root)).encode() + b"\0" + file.read_bytes())
    stamp = out / ".inputs.sha1"
    if stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"sources in {out} are up to date")
        return
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for name in COPIED:
        if (root / name).is_dir():
            shutil.copytree(root / name, out / name)
        else:
            shutil.copy2(root / name, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i", str(root / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # Sources and bench files are the copies, paths still from the project root.
    prefix = out.as_posix() + "/"
    for design in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        data = json.loads(design.read_text())
        data["files"] = [prefix + name for name in data["files"]]
        bench = data.get("bench", {})
        for key in ("files", "inc"):
            if key in bench:
                bench[key] = [prefix + name for name in bench[key]]
        design.write_text(json.dumps(data, indent=2) + "\n")
    stamp.write_text(digest.hexdigest())
    print(f"sources in {out}")


if __name__ == "__main__":
    main()
