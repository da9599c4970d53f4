#!/bin/bash
# Nets that extraction splits, bridged in a routed database: bridge_split_nets.sh DATABASE.odb WORK
set -uo pipefail
database=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rules=$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules
mkdir -p "$work"

extract() {
  cat > "$work/extract.tcl" <<TCL
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $work/$1.spef
TCL
  openroad -no_init -exit -threads 4 "$work/extract.tcl" > "$work/$1.log" 2>&1 || { tail -5 "$work/$1.log"; exit 1; }
  python3 "$root/scripts/split_nets.py" "$work/$1.spef" > "$work/$1.split" || exit 1
}

extract before
echo "split nets before: $(wc -l < "$work/before.split") $(tr '\n' ' ' < "$work/before.split")"
[ -s "$work/before.split" ] || exit 0
openroad -python -exit -no_splash "$root/scripts/bridge_split_nets.py" "$database" "$database" \
  $(cat "$work/before.split") > "$work/bridge.log" 2>&1 || { tail -5 "$work/bridge.log"; exit 1; }
grep -v '^\[' "$work/bridge.log"
extract after
echo "split nets after: $(wc -l < "$work/after.split") $(tr '\n' ' ' < "$work/after.split")"
[ ! -s "$work/after.split" ]
