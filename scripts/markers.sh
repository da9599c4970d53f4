#!/bin/bash
# Step marker spacing at every partition, measured on the RTL with hierarchical probes
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/markers
mkdir -p "$OUT"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL="rtl/ntff_pkg.sv $(ls rtl/*.sv | grep -v '/ntff_pkg.sv$')"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --Mdir "$OUT/obj" --top-module ntff_marker_tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  $RTL tb/ntff_sb_pkg.sv tb/ntff_tb.sv tb/ntff_marker_tb.sv > "$OUT/build.log" 2>&1 \
  || { grep -E '%Error' "$OUT/build.log" | head -20; exit 1; }

"$OUT/obj/Vntff_marker_tb" +test=tiny +seed=6 +period_ns=10 | tee "$OUT/run.log" | grep -E '^(markers|MARKERS|BENCH)'
grep -q '^BENCH PASS' "$OUT/run.log"
grep -q '^MARKERS PASS' "$OUT/run.log"
