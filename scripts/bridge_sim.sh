#!/bin/bash
# APB reset during a write at the bridge alone in Icarus; --fault runs it on a patched copy of the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BRIDGE FAIL: $*"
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

OUT=build/bridge_sim
rm -rf "$OUT"
mkdir -p "$OUT"

# RTL from the repository or from a patched copy
RTL_DIR=rtl
if [ ${#PATCHES[@]} -gt 0 ]; then
  mkdir -p "$OUT/fault"
  cp -r rtl "$OUT/fault/"
  for file in "${PATCHES[@]}"; do
    patch -s -p1 -d "$OUT/fault" < "$file" || fail "patch $file does not apply"
  done
  RTL_DIR=$OUT/fault/rtl
fi

iverilog -g2012 -o "$OUT/bridge.vvp" -s ntff_apb_bridge_tb "$RTL_DIR/ntff_sync.sv" \
  "$RTL_DIR/ntff_apb_bridge.sv" tb/ntff_apb_bridge_tb.sv > "$OUT/build.log" 2>&1
STATUS=$?
tail -20 "$OUT/build.log"
[ $STATUS -eq 0 ] && [ -f "$OUT/bridge.vvp" ] || fail "iverilog could not compile the bridge"

timeout 300 vvp -n "$OUT/bridge.vvp" > "$OUT/run.log" 2>&1
STATUS=$?

# every summary line, and the first misses
grep -E '^(no reset|presetn_|sweep|BRIDGE)' "$OUT/run.log"
grep '^FAIL: ' "$OUT/run.log" | head -10
MISSES=$(grep -c '^FAIL: ' "$OUT/run.log")
[ "$MISSES" -eq 0 ] || fail "$MISSES misses, all in $OUT/run.log"
[ $STATUS -eq 0 ] || fail "vvp ended with status $STATUS"
grep -q '^BRIDGE PASS' "$OUT/run.log" || fail "no verdict in $OUT/run.log"
