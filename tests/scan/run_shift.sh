#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_shift.sh  Scan shift through the three chains
# ----------------------------------------------------------------------
set -uo pipefail
start=$SECONDS
source "$(dirname "$0")/common.sh"

netlist=${1:-$root/build/flow/place.v}
stitch_log=${2:-$root/build/flow/logs/global_place.log}
work=$cache/shift-$(basename "$netlist" .v)
name="scan shift $(basename "$netlist")"
failures=()

prepare "$name" "$netlist"
[ -f "$stitch_log" ] || verdict "$name" 1 "missing stitch log $stitch_log"

# ======================================================================
# Chains
# ======================================================================
rm -f "$work/chains.json"
python3 "$here/trace_chains.py" "$netlist" "$work/chains.json" --stitch-log "$stitch_log" \
    || failures+=("trace")

# A broken trace still goes to simulation against the stitched lengths
[ -f "$work/chains.json" ] || verdict "$name" 1 "no chains traced"
python3 "$here/shift_patterns.py" "$work/chains.json" "$work" \
    || verdict "$name" 1 "no patterns, ${failures[*]:-}"

# ======================================================================
# Simulation
# ======================================================================
compile "$name" shift_tb -DSHIFT_MONITOR=shift_tb
(cd "$work" && timeout "$sim_timeout" vvp -n shift_tb.vvp) > "$work/shift.log" 2>&1
status=$?
grep -v "^cycle " "$work/shift.log"
if [ "$status" -eq 124 ]; then
    failures+=("simulation timed out after $sim_timeout s")
elif [ "$status" -ne 0 ] || ! grep -q "^SHIFT PASS" "$work/shift.log"; then
    failures+=("simulation")
fi

lengths=$(grep -o "^chain [0-9]: length [0-9]*" "$work/shift.log" | awk '{print $4}' | paste -sd/)
if [ ${#failures[@]} -eq 0 ]; then
    verdict "$name" 0 "chains of ${lengths} flops shift intact, no clear during shift"
fi
verdict "$name" 1 "${failures[*]}"
