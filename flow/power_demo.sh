#!/usr/bin/env bash
# ----------------------------------------------------------------------
# power_demo.sh  Power measurement scripts shown failing on bad inputs
# ----------------------------------------------------------------------
set -u -o pipefail

from=${1:?usage: power_demo.sh BUILD_FOLDER}
signoff=$from/signoff/leyburn
power=build/power
work=$power/demo
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
failed_to_fail=0

for file in "$power/groups/groups.json" "$power/groups/flops.tsv" "$power/clock_nets.tsv" "$power/clock_cells.tsv"; do
    [ -f "$file" ] || { echo "missing $file: run make power-groups first"; exit 1; }
done

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "NOT CAUGHT  $name (passed on a bad input)"
        failed_to_fail=1
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "caught      $name: $(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-120)"
    else
        echo "NOT CAUGHT  $name (failed without '$pattern', see $work/$name.log)"
        failed_to_fail=1
    fi
}

# A sign-off folder with one table damaged at a time
copy_signoff() {
    local target=$1
    mkdir -p "$target/power"
    cp "$signoff/report.json" "$target/"
    cp "$signoff/power/instances.tsv" "$signoff/power/clocks.log" "$target/power/"
}

# ======================================================================
# Enable groups
# ======================================================================
expect_failure missing_enable "enable wire measure_enable_2 missing" \
    "$python" flow/enable_groups.py --out "$work/groups" --drop-enable 2

# ======================================================================
# Flops per unit
# ======================================================================
sed 's/"registers": 9107/"registers": 9108/' "$signoff/report.json" > "$work/report.json"
expect_failure wrong_register_count "flip-flops, report.json says 9108" \
    "$python" flow/flop_units.py --synth "$from/flow/synth.v" --final "$from/flow/final.v" \
    --report "$work/report.json" --out "$work"

# ======================================================================
# Power groups
# ======================================================================
copy_signoff "$work/lost_row"
awk -F'\t' '!(done == 0 && $1 ~ /^clkbuf/) { print; next } { done = 1 }' \
    "$signoff/power/instances.tsv" > "$work/lost_row/power/instances.tsv"
expect_failure lost_clock_row "clocks.log names 1 clock instances that instances.tsv lacks" \
    "$python" flow/power_groups.py --signoff "$work/lost_row" --groups "$power/groups" --out "$work"

copy_signoff "$work/bad_value"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $6 = "n/a" } { print }' \
    "$signoff/power/instances.tsv" > "$work/bad_value/power/instances.tsv"
expect_failure unreadable_power "instances.tsv line 2: unreadable power" \
    "$python" flow/power_groups.py --signoff "$work/bad_value" --groups "$power/groups" --out "$work"

copy_signoff "$work/moved_group"
sed '0,/^GROUP clock /s//GROUP sequential /' "$signoff/power/clocks.log" > "$work/moved_group/power/clocks.log"
expect_failure moved_clock_cell "group sums to" \
    "$python" flow/power_groups.py --signoff "$work/moved_group" --groups "$power/groups" --out "$work"

# ======================================================================
# Clock split
# ======================================================================
mkdir -p "$work/split"
cp "$power/clock_nets.tsv" "$work/split/"
awk -F'\t' 'BEGIN { OFS = "\t" } $1 ~ /^clkload/ { $5 = $5 * 10 } { print }' \
    "$power/clock_cells.tsv" > "$work/split/clock_cells.tsv"
expect_failure inflated_internal "the parts sum to" \
    "$python" flow/clock_split.py --split "$work/split" --signoff "$signoff"

if [ $failed_to_fail -ne 0 ]; then
    echo "power demo: some check passed on a bad input"
    exit 1
fi
echo "power demo: every check failed on its bad input"
