#!/usr/bin/env bash
# Scan shift simulation of the layout netlists (Verilator, cells from the kit's Liberty)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
levels="part top"
fault=""
part_home=$root/build/flow/ntff_part
top_home=$root/build/flow/ntff_top
work=$root/build/scan_sim
threads=4

usage() {
  echo "usage: scan_sim.sh [--level part|top] [--fault[=CHAIN]] [--part-home DIR] [--top-home DIR] [--work DIR]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --level) levels=$2; shift ;;
    --fault) fault=first ;;
    --fault=*) fault=${1#--fault=} ;;
    --part-home) part_home=$(cd "$2" && pwd); shift ;;
    --top-home) top_home=$(cd "$2" && pwd); shift ;;
    --work) work=$2; shift ;;
    *) usage ;;
  esac
  shift
done

for tool in verilator yosys openroad python3; do
  command -v $tool > /dev/null || { echo "scan_sim: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Newest of the final netlists (the ECO stage's too) and the routed, clocked and placed databases
netlist_of() {
  local home=$1 design=$2 results newest="" file
  results=$home/results/ihp-sg13g2/$design/base
  for file in $home/results/ihp-sg13g2/$design/eco/6_final.v $results/6_final.v $results/5_route.odb \
      $results/4_cts.odb $results/3_place.odb; do
    if [ -f "$file" ] && { [ -z "$newest" ] || [ "$file" -nt "$newest" ]; }; then
      newest=$file
    fi
  done
  [ -n "$newest" ] || return 1
  echo "$design: $(basename "$newest")" >&2
  if [ "${newest##*.}" = odb ]; then
    echo "read_db $newest
write_verilog $work/$design.v" > "$work/write_$design.tcl"
    openroad -exit -no_splash -no_init -threads $threads "$work/write_$design.tcl" > "$work/write_$design.log" 2>&1 ||
      { tail "$work/write_$design.log" >&2; return 1; }
  else
    cp "$newest" "$work/$design.v"
  fi
}

report_of() {
  echo "$1/reports/ihp-sg13g2/$2/base/3_scan_chains.rpt"
}

# Cell models: Yosys builds them from Liberty, except the clock gates, whose state tables it skips.
# The SRAMs are empty shells, since the chains do not pass through them.
yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $sram_libs/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $work/macros.v"
sed -i '/(\* blackbox \*)/d' "$work/macros.v"

simulate() {
  local level=$1 module=$2 run=$work/$1
  shift 2
  mkdir -p "$run"
  python3 "$root/scripts/scan_sim.py" plan --module "$module" --out "$run" "$@" || return 1
  verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module ntff_scan_tb -CFLAGS -O1 -Mdir "$run/obj" -I"$run" \
    "$work/cells.v" "$work/macros.v" "$root/tb/ntff_scan_clock_gates.v" "${netlists[@]}" \
    "$run/ntff_scan_dut.sv" "$root/tb/ntff_scan_tb.sv" > "$run/verilator.log" 2>&1 ||
    { tail -20 "$run/verilator.log"; echo "scan_sim: FAIL, $level does not build"; return 1; }
  "$run/obj/Vntff_scan_tb" | tee "$run/sim.log"
  grep -q "^scan_sim: PASS" "$run/sim.log"
}

status=0
for level in $levels; do
  case $level in
    part)
      netlist_of "$part_home" ntff_part || { echo "scan_sim: FAIL, no ntff_part database in $part_home"; exit 1; }
      report=$(report_of "$part_home" ntff_part)
      netlists=("$work/ntff_part.v")
      if [ -n "$fault" ]; then
        python3 "$root/scripts/scan_sim.py" fault --netlist "$work/ntff_part.v" --report "$report" \
          --chain "${fault/first/0}" --out "$work/ntff_part_fault.v"
        netlists=("$work/ntff_part_fault.v")
      fi
      simulate part ntff_part --netlist "${netlists[0]}" --report "$report" || status=1
      ;;
    top)
      if ! netlist_of "$top_home" ntff_top; then
        echo "ntff_top: no database in $top_home, so the partition ran alone"
        continue
      fi
      [ "$levels" != "${levels/part/}" ] || netlist_of "$part_home" ntff_part
      report=$(report_of "$top_home" ntff_top)
      netlists=("$work/ntff_top.v" "$work/ntff_part.v")
      if [ -n "$fault" ]; then
        python3 "$root/scripts/scan_sim.py" fault --netlist "$work/ntff_top.v" --report "$report" \
          --chain "${fault/first/24}" --out "$work/ntff_top_fault.v"
        netlists=("$work/ntff_top_fault.v" "$work/ntff_part.v")
      fi
      simulate top ntff_top --netlist "${netlists[0]}" --report "$report" \
        --part-report "$(report_of "$part_home" ntff_part)" || status=1
      ;;
    *) usage ;;
  esac
done
exit $status
