#!/bin/bash
# Antenna check of a level's final GDS under the kit's rule with drivers and diodes counted strictly
#
#   bash scripts/antenna_check.sh GDS TOPCELL ODB|- WORK
#
# The kit's antenna deck takes a net as protected on every metal level once any diffusion joins it,
# even when only a higher metal does. The deck is rewritten here into WORK/strict.drc, where a
# driver or a diode counts only from the metal level that joins it to the gate, and is run on the
# GDS with the macros' metal and gates merged in, which check_antennas does not see. Any marker
# fails: scripts/antenna_markers.py lists each gate, its ratio and the instance that holds it (from
# ODB). A deck that the rewrite does not match, a failed or timed-out run, or an unread report fails.
# ANTENNA_THREADS (4) and ANTENNA_TIMEOUT (7200 s) set the run.
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 4 ] || { echo "usage: antenna_check.sh GDS TOPCELL ODB WORK"; exit 2; }
GDS=$1 TOPCELL=$2 ODB=$3 WORK=$4
THREADS=${ANTENNA_THREADS:-4}
TIMEOUT=${ANTENNA_TIMEOUT:-7200}
for file in "$GDS" $([ "$ODB" = - ] || echo "$ODB"); do
  [ -f "$file" ] || { echo "antenna-check: FAIL, no $file"; exit 1; }
done
DECKS=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$DECKS/antenna.drc" ] || { echo "antenna-check: FAIL, no antenna deck in $DECKS"; exit 1; }
rm -rf "$WORK" && mkdir -p "$WORK"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" "$DECKS/antenna.drc" > "$WORK/strict.drc"
# each rewrite must have hit exactly one line
for pattern in "put('has_diode', 0)" '{ "d" => diode, var => eval(layer.to_s) },' \
    "area(d) > 0.16 ? 0 : area(#{var}) / area" "script_dir = '$DECKS'"; do
  count=$(grep -cF "$pattern" "$WORK/strict.drc")
  [ "$count" -eq 1 ] || { echo "antenna-check: FAIL, the rewrite of the kit's deck matched '$pattern' $count times"; exit 1; }
done
[ "$(diff "$DECKS/antenna.drc" "$WORK/strict.drc" | grep -c '^>')" -eq 4 ] || \
  { echo "antenna-check: FAIL, the rewrite changed other lines of the kit's deck"; exit 1; }

echo "antenna-check: $GDS ($TOPCELL), $THREADS threads"
start=$(date +%s)
timeout "$TIMEOUT" klayout -b -r "$WORK/strict.drc" -rd input="$GDS" -rd topcell="$TOPCELL" \
  -rd report="$WORK/antenna.lyrdb" -rd threads="$THREADS" -rd log="$WORK/deck.log" > "$WORK/klayout.log" 2>&1
status=$?
echo "antenna-check: the deck ran $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || { tail -5 "$WORK/klayout.log"; echo "antenna-check: FAIL, the deck did not finish"; exit 1; }
grep -q 'Executing rule Ant.i' "$WORK/klayout.log" || { echo "antenna-check: FAIL, the deck stopped before its last rule"; exit 1; }
openroad -python -exit -no_splash scripts/antenna_markers.py "$WORK/antenna.lyrdb" "$TOPCELL" "$ODB" \
  > "$WORK/markers.txt" 2>&1
status=$?
grep -v '^\[' "$WORK/markers.txt" | head -40
grep -q '^ANTENNA \(PASS\|FAIL\)' "$WORK/markers.txt" || { echo "antenna-check: FAIL, no verdict from the report"; exit 1; }
exit $status
