#!/usr/bin/env bash
# ----------------------------------------------------------------------
# tree_demo.sh  Clock tree report scripts shown failing on bad inputs
# ----------------------------------------------------------------------
# Usage: tree_demo.sh TREE_FOLDER (a folder written by make tree-report)
set -u -o pipefail

tree=${1:?usage: tree_demo.sh TREE_FOLDER}
work=build/tree_demo
python=${PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
failed_to_fail=0

for file in tree_cells.tsv leaves.tsv sink_slews.tsv source.txt; do
    [ -f "$tree/$file" ] || { echo "missing $tree/$file: run make tree-report first"; exit 1; }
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

copy() {
    mkdir -p "$work/$1"
    cp "$tree"/tree_cells.tsv "$tree"/leaves.tsv "$tree"/sink_slews.tsv "$tree"/source.txt "$work/$1/"
}

# The good copy passes first
copy good
if ! "$python" flow/tree_summary.py "$work/good" > "$work/good.log" 2>&1; then
    echo "the summary fails on the good copy, see $work/good.log"
    exit 1
fi

copy missing
rm "$work/missing/leaves.tsv"
expect_failure missing-table "cannot read" "$python" flow/tree_summary.py "$work/missing"

copy empty
head -n 1 "$tree/sink_slews.tsv" > "$work/empty/sink_slews.tsv"
expect_failure empty-table "is empty" "$python" flow/tree_summary.py "$work/empty"

copy number
awk -F'\t' 'BEGIN{OFS="\t"} NR==2{$11="fast"} {print}' "$tree/tree_cells.tsv" > "$work/number/tree_cells.tsv"
expect_failure bad-number "bad slew_slow_ns" "$python" flow/tree_summary.py "$work/number"

expect_failure no-clock "has no cell of" "$python" flow/tree_image.py "$tree/tree_cells.tsv" NO_CLK "$work/no.png"

# The comparison of two summaries (tree_summary.txt of make tree-report)
if [ -f "$tree/tree_summary.txt" ]; then
    sed '/^Tree cells by clock, side of the clock gates, role/,/^$/d' "$tree/tree_summary.txt" > "$work/no_cells.txt"
    expect_failure compare-no-section "no section" \
        "$python" flow/tree_compare.py "$tree/tree_summary.txt" "$work/no_cells.txt" before after
    awk '/^Tree cells by clock, side of the clock gates, role/{s=1} s && $1 ~ /_CLK$|^BCLK/ && !done {$5="many"; done=1} {print}' \
        "$tree/tree_summary.txt" > "$work/bad_count.txt"
    expect_failure compare-bad-count "bad count" \
        "$python" flow/tree_compare.py "$tree/tree_summary.txt" "$work/bad_count.txt" before after
else
    echo "missing $tree/tree_summary.txt: run make tree-report first"
    failed_to_fail=1
fi

expect_failure no-stage "no database" env FLOW_BUILD="$work" STAGE=none OUT="$work/none" \
    openroad -no_init -exit flow/tree_report.tcl

if [ "$failed_to_fail" -ne 0 ]; then
    echo "TREE DEMO FAIL"
    exit 1
fi
echo "TREE DEMO PASS"
