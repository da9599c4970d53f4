#!/bin/bash
# Update latency at the nearest and farthest banks, measured on the final netlists with hierarchical probes
set -euo pipefail
cd "$(dirname "$0")/.."

part_out=build/signoff/ntff_part
top_out=build/signoff/ntff_top
work=build/checks/latency_netlist
fault=""
threads=4

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

usage() {
  echo "usage: latency_netlist.sh [--part-out DIR] [--top-out DIR] [--work DIR] [--fault tests/cases/NAME.py]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --part-out) part_out=$2; shift ;;
    --top-out) top_out=$2; shift ;;
    --work) work=$2; shift ;;
    --fault) fault=$2; shift ;;
    *) usage ;;
  esac
  shift
done

for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
part_netlist=$part_out/layout/final.v
top_netlist=$top_out/layout/final.v
for file in "$part_netlist" "$top_netlist" ${fault:+"$fault"}; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$work"
mkdir -p "$work"
echo "ntff_part: $part_netlist ($(date -r "$part_netlist" '+%Y-%m-%d %H:%M'))"
echo "ntff_top: $top_netlist ($(date -r "$top_netlist" '+%Y-%m-%d %H:%M'))"

# Cell models as the scan shift simulation builds them: Yosys writes them from the typical
# Liberty, except the clock gates, whose state tables it skips.
platform=$FLOW_HOME/platforms/ihp-sg13g2
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" ||
  fail "yosys could not write the cell models"

# netlists, the top one with the planted fault if asked
cp "$part_netlist" "$work/ntff_part.v"
cp "$top_netlist" "$work/ntff_top.v"
if [ -n "$fault" ]; then
  python3 "$fault" "$top_netlist" "$work/ntff_top.v" || fail "fault $fault could not be planted"
  echo "planted: $fault"
fi

# Probes: the crossbar output register of each bank in the top, and port B of the real-part
# SRAM of each bank in its copy (bank 2n and 2n + 1 in u_part<n>).
python3 - "$work/ntff_top.v" "$work/ntff_part.v" "$work/ntff_latency_probes.svh" <<'EOF' || fail "a probe has no instance in the netlists"
import re
import sys

top, part, probes = sys.argv[1:4]


def instances(path):
    names = {}
    with open(path) as stream:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", stream.read(), re.M):
            names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def reference(name):
    return f"\\{name} " if not re.fullmatch(r"\w+", name) else name


top_names, part_names = instances(top), instances(part)
lines = []
for bank in range(8):
    flops = [name for name in top_names if re.fullmatch(rf"u_front/u_crossbar/xb_valid\[{bank}\](\$\S*)?", name)]
    if len(flops) != 1:
        sys.exit(f"crossbar register of bank {bank}: {flops or 'none'}")
    lines.append(f"assign issue[{bank}] = u_bench.dut.{reference(flops[0])}.Q;")
for bank in range(8):
    macro = f"g_bank[{bank % 2}].u_sram_re/g_1024.u_macro"
    if part_names.get(macro) != "RM_IHPSG13_2P_1024x32_c2_bm_bist":
        sys.exit(f"SRAM of bank {bank}: no {macro} in {part}")
    lines.append(f"assign write[{bank}] = u_bench.dut.u_part{bank // 2}.{reference(macro)}.B_WEN;")
with open(probes, "w") as stream:
    stream.write("\n".join(lines) + "\n")
EOF

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j $threads -CFLAGS -O1 --Mdir "$work/obj" \
  --top-module ntff_latency_netlist_tb -I"$work" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$work/cells.v" tb/ntff_scan_clock_gates.v \
  rtl/ntff_pkg.sv "$work/ntff_part.v" "$work/ntff_top.v" tb/ntff_sb_pkg.sv tb/ntff_tb.sv tb/ntff_latency_netlist_tb.sv \
  > "$work/build.log" 2>&1 || { grep -E '%Error' "$work/build.log" | head -20; fail "the netlists do not build"; }

status=0
timeout 7200 "$work/obj/Vntff_latency_netlist_tb" +test=tiny +seed=21 +period_ns=10 > "$work/run.log" 2>&1 || status=$?
[ $status -eq 0 ] || { tail -5 "$work/run.log"; fail "the simulation ended with status $status"; }
grep -E '^(latency|LATENCY|BENCH)' "$work/run.log"

# nearest (u_part1, u_part2) and farthest (u_part0, u_part3) banks
grep -q '^BENCH PASS' "$work/run.log" || fail "the testbench failed on the netlists"
grep -q '^LATENCY PASS' "$work/run.log" || fail "$(grep '^LATENCY FAIL' "$work/run.log" || echo 'no verdict')"
echo "LATENCY PASS on the final netlists"
