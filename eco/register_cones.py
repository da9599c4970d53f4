#!/usr/bin/env python3
"""Compare the fan-in cones of every register, macro and output of two synthesized netlists.

Prints one line for each input pin whose cone differs, and fails on any change that eco/patch.tcl
cannot make in metal: it takes only a register pin that becomes a constant.
"""
import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SEQUENTIAL_PINS = {"CLK", "GATE", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
TIES = {("sg13g2_tiehi", "L_HI"): "1", ("sg13g2_tielo", "L_LO"): "0"}


def flatten(netlist, top, libs, work):
    out = Path(work) / (Path(netlist).stem + "_" + hashlib.sha1(str(netlist).encode()).hexdigest()[:8] + ".json")
    reads = " ".join(f"read_liberty -lib {lib};" for lib in libs)
    script = f"{reads} read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed on {netlist}:\n{result.stderr[-2000:]}")
    return json.loads(out.read_text())["modules"][top]


def register_name(name):
    # A register keeps its RTL name; the suffix that Yosys adds names its flop type, which may change.
    name = name.lstrip("\\").replace("/", ".")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Cones:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        for port, data in module["ports"].items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    self.drivers[bit] = ("port", f"{port}[{index}]")
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"cell {name} of type {cell['type']} has no port directions: its library was not read")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", name, pin, index)
        self.outputs = {port: data["bits"] for port, data in module["ports"].items() if data["direction"] == "output"}
        self.memo = {}

    def sequential(self, name):
        return any(pin in SEQUENTIAL_PINS for pin in self.cells[name]["connections"])

    def signature(self, bit):
        if bit in ("0", "1", "x", "z"):
            return bit
        if bit in self.memo:
            return self.memo[bit]
        driver = self.drivers.get(bit)
        if driver is None:
            text = "undriven"
        elif driver[0] == "port":
            text = "port " + driver[1]
        else:
            _, name, pin, index = driver
            cell = self.cells[name]
            if (cell["type"], pin) in TIES:
                text = TIES[(cell["type"], pin)]
            elif self.sequential(name):
                text = f"reg {register_name(name)}.{pin}[{index}]"
            else:
                self.memo[bit] = "loop"
                inputs = []
                for input_pin in sorted(cell["connections"]):
                    if cell["port_directions"][input_pin] == "input":
                        inputs.append(input_pin + "=" + ",".join(self.signature(b) for b in cell["connections"][input_pin]))
                text = hashlib.sha1(f"{cell['type']}.{pin}[{index}]({';'.join(inputs)})".encode()).hexdigest()
        self.memo[bit] = text
        return text

    def endpoints(self):
        result = {}
        for name, cell in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    result[(register_name(name), pin)] = [self.signature(b) for b in bits]
        for port, bits in self.outputs.items():
            result[("port", port)] = [self.signature(b) for b in bits]
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--work", default=None)
    parser.add_argument("--out", required=True, help="changes that eco/patch.tcl makes")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or scratch
        Path(work).mkdir(parents=True, exist_ok=True)
        before = Cones(flatten(args.before, args.top, args.lib, work)).endpoints()
        after = Cones(flatten(args.after, args.top, args.lib, work)).endpoints()

    changes = []
    unsupported = []
    for key in sorted(set(before) | set(after)):
        if key not in after:
            unsupported.append(f"{key[0]}.{key[1]}: only in {args.before}")
        elif key not in before:
            unsupported.append(f"{key[0]}.{key[1]}: only in {args.after}")
        elif before[key] != after[key]:
            name, pin = key
            constant = set(after[key]) <= {"0", "1"} and len(after[key]) == 1
            if name != "port" and constant:
                changes.append((name, pin, after[key][0]))
                print(f"tie {name}/{pin} to {after[key][0]}")
            else:
                unsupported.append(f"{name}.{pin}: cone changed ({len(before[key])} bits)")

    for line in unsupported:
        print(f"not patchable in metal: {line}")
    Path(args.out).write_text("".join(f"{name} {pin} {value}\n" for name, pin, value in changes))
    print(f"register cones: {len(before)} endpoints, {len(changes)} ties, {len(unsupported)} other changes")
    if unsupported or not changes:
        sys.exit(1)


if __name__ == "__main__":
    main()
