#!/usr/bin/env bash
# ----------------------------------------------------------------------
# slack_profile.sh  Worst paths and endpoint margins of a final database
# ----------------------------------------------------------------------
# Runs flow/slack_profile.tcl once for each mode, corner and check that
# binds (func and shift setup at the slow corner, func and shift hold at
# the fast corner, shift hold at the slow corner), one corner a session
# with that corner's extraction, and writes the output to one file.
# Fails on a missing database or extraction, a failed session or a
# missing section.
#
# usage: flow/slack_profile.sh FLOW_FOLDER OUT_FILE "header line"
set -uo pipefail
from=${1:?flow folder of a finished build}
out=${2:?output file}
label=${3:?header line}
threads=${THREADS:-8}

for file in "$from/final.odb" "$from/final_slow.spef" "$from/final_fast.spef"; do
    if [ ! -s "$file" ]; then
        echo "slack_profile.sh: $file is missing" >&2
        exit 1
    fi
done

tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT
echo "$label" > "$tmp/profile.txt"
status=0
for run in "func slow max" "shift slow max" "func fast min" "shift fast min" "shift slow min"; do
    set -- $run
    mode=$1 corner=$2 check=$3
    log="$tmp/$mode-$corner-$check.log"
    if ! FLOW_BUILD=$from ODB=$from/final.odb SPEF=$from/final_$corner.spef MODE=$mode CORNER=$corner CHECK=$check \
        openroad -no_init -threads "$threads" -exit flow/slack_profile.tcl > "$log" 2>&1; then
        echo "slack_profile.sh: $mode $corner $check failed, see below" >&2
        tail -20 "$log" >&2
        status=1
        continue
    fi
    for section in "worst" "endpoints near zero slack"; do
        if ! grep -q "^== $mode $corner $check: $section" "$log"; then
            echo "slack_profile.sh: $mode $corner $check printed no section '$section'" >&2
            status=1
        fi
    done
    echo >> "$tmp/profile.txt"
    sed -n '/^== /,$p' "$log" | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license' >> "$tmp/profile.txt"
done
if [ $status -ne 0 ]; then
    exit 1
fi
cp "$tmp/profile.txt" "$out"
echo "slack_profile.sh: wrote $out"
