#!/usr/bin/env python3
"""Inputs of the scan simulation: the bench's plan and wrapper, and a netlist copy with a cut chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")


def read_report(path):
    """Chains of a stitching report: index to (clock, length, first flop, last flop)."""
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise ValueError(f"{path}: no chain table")
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) != 6 or not words[0].isdigit():
            raise ValueError(f"{path}: cannot read '{line}'")
        chains[int(words[0])] = (words[1], int(words[2]), words[4], words[5])
    if any(line.startswith("ERROR") for line in lines):
        raise ValueError(f"{path}: the stitching reported errors")
    return chains


def module_ports(netlist, module):
    """Ports of a module in a flat netlist: (direction, name, width)."""
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if start is None:
        raise ValueError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports.append((match.group(1), match.group(4), width))
    if not ports:
        raise ValueError(f"{netlist}: module {module} has no ports")
    return ports


def write_plan(args):
    chains = read_report(args.report)
    if args.part_report:
        # chains 6p to 6p+5 are those of partition copy p
        package = floorplan.package_parameters(args.package)
        part_chains = package["PART_CHAINS"]
        copies = (package["SCAN_CHAINS"] - package["TOP_CLK_CHAINS"] - package["TOP_PCLK_CHAINS"]) // part_chains
        for index, chain in read_report(args.part_report).items():
            for copy in range(copies):
                chains[copy * part_chains + index] = chain
    ports = module_ports(args.netlist, args.module)
    width = next((width for direction, name, width in ports if name == "scan_in"), 0)
    missing = [index for index in range(width) if index not in chains]
    if width == 0 or missing:
        raise ValueError(f"scan_in has {width} bits, chains without a report line: {missing}")

    lengths = ", ".join(str(chains[index][1]) for index in range(width))
    clocks = ", ".join(f'"{chains[index][0]}"' for index in range(width))
    with open(f"{args.out}/ntff_scan_plan.svh", "w") as plan:
        plan.write(f"localparam int CHAINS = {width};\n")
        plan.write(f"localparam int LONGEST = {max(chain[1] for chain in chains.values())};\n")
        plan.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        plan.write(f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n")

    connections = []
    for direction, name, _ in ports:
        if name in CLOCKS:
            signal = "clk"
        elif name in RESETS:
            signal = "rst_n"
        elif name in ("test_mode", "scan_en", "scan_in", "scan_out"):
            signal = name
        elif direction == "input":
            signal = "'0"
        else:
            signal = ""
        connections.append(f"    .{name}({signal})")
    with open(f"{args.out}/ntff_scan_dut.sv", "w") as wrapper:
        wrapper.write("module ntff_scan_dut (\n"
                      "  input  logic clk,\n  input  logic rst_n,\n  input  logic test_mode,\n"
                      "  input  logic scan_en,\n"
                      f"  input  logic [{width - 1}:0] scan_in,\n"
                      f"  output logic [{width - 1}:0] scan_out\n);\n\n"
                      f"  {args.module} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def verilog_name(name):
    """The netlist's spelling of a database instance name."""
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def write_fault(args):
    chains = read_report(args.report)
    if args.chain not in chains:
        raise ValueError(f"no chain {args.chain} in {args.report}")
    flop = verilog_name(chains[args.chain][3])
    with open(args.netlist) as source:
        text = source.read()
    start = text.find(f" {flop}(")
    if start < 0:
        start = text.find(f" {flop} (")
    if start < 0:
        raise ValueError(f"{args.netlist}: no instance {flop}")
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise ValueError(f"{flop}: {count} SCD pins")
    with open(args.out, "w") as copy:
        copy.write(text[:start] + cut + text[end:])
    print(f"fault: chain {args.chain} cut at the scan data pin of {flop.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="chain lengths for the bench and the wrapper around the netlist")
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--module", required=True)
    plan.add_argument("--report", required=True, help="the level's chain report")
    plan.add_argument("--part-report", help="the partition's chain report, for the top")
    plan.add_argument("--package", default=os.path.join(floorplan.ROOT, "rtl/ntff_pkg.sv"))
    plan.add_argument("--out", required=True)
    fault = commands.add_parser("fault", help="a copy of the netlist with one chain cut")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--report", required=True)
    fault.add_argument("--chain", type=int, required=True)
    fault.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_plan(args) if args.command == "plan" else write_fault(args)
    except (OSError, ValueError) as error:
        print(f"scan_sim: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
