#!/bin/bash
# Four-state reset check of ntff_top in Icarus; --fault runs it on a patched copy of the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

PATCHES=()
while [ $# -gt 0 ]; do
  case $1 in
    --fault) [ $# -ge 2 ] || fail "--fault needs a file"; PATCHES+=("$2"); shift ;;
    *) fail "usage: $0 [--fault tests/cases/NAME.patch]" ;;
  esac
  shift
done
for file in "${PATCHES[@]}"; do
  [ -f "$file" ] || fail "no patch $file"
done

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

OUT=build/xprop
rm -rf "$OUT"
mkdir -p "$OUT"

# RTL in design.json order, from the repository or from a patched copy
RTL_DIR=rtl
if [ ${#PATCHES[@]} -gt 0 ]; then
  mkdir -p "$OUT/fault"
  cp -r rtl "$OUT/fault/"
  for file in "${PATCHES[@]}"; do
    patch -s -p1 -d "$OUT/fault" < "$file" || fail "patch $file does not apply"
  done
  RTL_DIR=$OUT/fault/rtl
fi
RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json unreadable"
RTL=${RTL//rtl\//$RTL_DIR/}

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Icarus warns about constant selects in always_* sensitivity and about the cells' specify
# blocks, which it does not time. Every other message is printed.
iverilog -g2012 -DFUNCTIONAL -o "$OUT/xprop.vvp" -s ntff_xprop_tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  $RTL tb/ntff_xprop_tb.sv > "$OUT/build.log" 2>&1
STATUS=$?
grep -v -e 'sorry: constant selects in always_\* processes' -e 'sorry: ifnone with an edge-sensitive path' \
  "$OUT/build.log" | tail -20
[ $STATUS -eq 0 ] && [ -f "$OUT/xprop.vvp" ] || fail "iverilog could not compile the design"

timeout 600 vvp -n "$OUT/xprop.vvp" > "$OUT/run.log" 2>&1
STATUS=$?
grep -E '^(unknown|outputs|APB|face|STEP|write|[0-9]+ )' "$OUT/run.log"
[ $STATUS -eq 0 ] || fail "vvp ended with status $STATUS"
grep -q '^XPROP FAIL' "$OUT/run.log" && fail "$(grep '^XPROP FAIL' "$OUT/run.log" | head -1 | sed 's/^XPROP FAIL: //')"
grep -q '^XPROP PASS' "$OUT/run.log" || fail "no verdict in $OUT/run.log"
echo "XPROP PASS"
