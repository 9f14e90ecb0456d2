#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_xcheck.sh  Four-state reset check in func mode
# ----------------------------------------------------------------------
set -uo pipefail
start=$SECONDS
source "$(dirname "$0")/common.sh"

netlist=${1:-$root/build/flow/place.v}
work=$cache/xcheck-$(basename "$netlist" .v)
name="reset xcheck $(basename "$netlist")"

prepare "$name" "$netlist"
python3 "$here/xcheck_watch.py" "$netlist" "$here/xcheck_registers.txt" "$work/xcheck_watch.vh" \
    || verdict "$name" 1 "watched registers not found"

compile "$name" xcheck_tb
(cd "$work" && timeout "$sim_timeout" vvp -n xcheck_tb.vvp) > "$work/xcheck.log" 2>&1
status=$?
cat "$work/xcheck.log"
[ "$status" -ne 124 ] || verdict "$name" 1 "simulation timed out after $sim_timeout s"
if [ "$status" -eq 0 ] && grep -q "^XCHECK PASS" "$work/xcheck.log"; then
    bits=$(grep -o "of [0-9]* bits unknown [0-9]* ns after release" "$work/xcheck.log" | awk '{print $2}')
    verdict "$name" 0 "$bits outputs and control bits known in and after reset"
fi
verdict "$name" 1 "$(grep -c '^X at' "$work/xcheck.log") unknown bits listed"
