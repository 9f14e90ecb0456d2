#!/usr/bin/env bash
# ----------------------------------------------------------------------
# plants.sh  Bit-exactness proof on planted faults
# ----------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${BITEXACT_BUILD:-$root/build/bitexact}
start=$SECONDS

# Expected verdicts. gate_renamed renames a clock gate and touches no
# register, so it must pass; every other plant must fail.
declare -A expected=(
    [gate_renamed]=PASS
    [step_enable_high]=FAIL
    [clear_missed]=FAIL
    [hold_removed]=FAIL
    [scan_tied_high]=FAIL
    [engine_enable_high]=FAIL
    [word_enable_shifted]=FAIL
    [renamed_register]=FAIL
    [reset_value]=FAIL
    [pull_start_widened]=FAIL
    [box_input_tied]=FAIL
)
order="gate_renamed step_enable_high clear_missed hold_removed scan_tied_high engine_enable_high word_enable_shifted renamed_register reset_value pull_start_widened box_input_tied"

mkdir -p "$work" || { echo "cannot create $work"; echo "PLANTS FAIL"; exit 1; }
for plant in $order; do
    [ -f "$here/plants/$plant.patch" ] || { echo "missing plant $plant"; echo "PLANTS FAIL"; exit 1; }
done

# ======================================================================
# Runs, side by side
# ======================================================================
# BITEXACT_JOBS caps the runs at once, 0 runs every plant together.
jobs_limit=${BITEXACT_JOBS:-0}
[[ $jobs_limit =~ ^[0-9]+$ ]] || { echo "BITEXACT_JOBS must be a number"; echo "PLANTS FAIL"; exit 1; }
for plant in $order; do
    while [ "$jobs_limit" -gt 0 ] && [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
        wait -n
    done
    BITEXACT_BUILD=$work "$here/prove.sh" --plant "$plant" > "$work/plant-$plant.log" 2>&1 &
done
wait

# ======================================================================
# Verdicts
# ======================================================================
# A planted fault counts as caught only if the proof itself found it: an
# unproven register or a register mismatch. A patch that no longer
# applies, a crash or a time-out is a failure of this script.
missed=""
for plant in $order; do
    log=$work/plant-$plant.log
    verdict=$(tail -n 1 "$log" | sed -n 's/^BITEXACT //p')
    evidence=$(grep -E '^ +Unproven \$equiv|^register mismatch:' "$log" | head -n 3)
    echo "==== $plant: $verdict, expected ${expected[$plant]}"
    if [ "${expected[$plant]}" = PASS ]; then
        grep -E '^registers|^equivalence points' "$log"
        [ "$verdict" = PASS ] || missed="$missed $plant"
    else
        echo "$evidence"
        [ "$verdict" = FAIL ] && [ -n "$evidence" ] || missed="$missed $plant"
    fi
    grep -E '^bitexact:' "$log"
done

echo "time $((SECONDS - start)) s"
if [ -n "$missed" ]; then
    echo "not as expected:$missed"
    echo "PLANTS FAIL"
    exit 1
fi
echo "PLANTS PASS"
