#!/bin/bash
# The testbench's limits on step cycles and idle readout latency, each shown failing once
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BOUNDS FAIL: $*"
  exit 1
}

usage="usage: $0 [--out DIR] [--bench BINARY]"
OUT=build/bench_bounds
BENCH=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out) [ $# -ge 2 ] || fail "$usage"; OUT=$2; shift 2 ;;
    --bench) [ $# -ge 2 ] || fail "$usage"; BENCH=$2; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
mkdir -p "$OUT" || fail "cannot make $OUT"

# The bench as sign-off builds it, unless a built one is given.
if [ -z "$BENCH" ]; then
  command -v verilator > /dev/null || fail "verilator not found"
  CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json unreadable"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 -CFLAGS -O1 \
    --Mdir "$OUT/obj" --top-module ntff_tb -o bench \
    tb/ntff_sram_model.sv "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" $RTL tb/ntff_sb_pkg.sv tb/ntff_tb.sv \
    > "$OUT/build.log" 2>&1 || { grep -E '%Error' "$OUT/build.log" | head -20; fail "the bench does not build"; }
  BENCH=$OUT/obj/bench
fi
[ -x "$BENCH" ] || fail "no bench at $BENCH"

# run NAME PLUSARGS...: the workload run, with its log in $OUT/NAME.log
run() {
  local name=$1
  shift
  timeout 300 "$BENCH" +test=workload +seed=1 "$@" +period_ns=10 > "$OUT/$name.log" 2>&1
  local status=$?
  [ $status -le 1 ] || fail "$name: the simulation ended with status $status"
  grep -E '^(FIGURE|BENCH)' "$OUT/$name.log" | sed "s/^/$name: /"
}

# as is, then with each limit below the measured figure
run clean
grep -q '^BENCH PASS' "$OUT/clean.log" || fail "the workload run fails without a lowered limit"

run step_limit +step_limit=1000
grep -q '^BENCH FAIL' "$OUT/step_limit.log" || fail "a step over +step_limit=1000 passed"
grep -q 'cycles, over the limit of 1000' "$OUT/step_limit.log" || fail "the step limit did not report"

run readout_limit +readout_limit=8
grep -q '^BENCH FAIL' "$OUT/readout_limit.log" || fail "an idle readout over +readout_limit=8 passed"
grep -q 'idle readout latency 9 cycles, over the limit of 8' "$OUT/readout_limit.log" \
  || fail "the readout limit did not report"

echo "BOUNDS PASS"
