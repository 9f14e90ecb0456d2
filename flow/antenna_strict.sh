#!/usr/bin/env bash
# ----------------------------------------------------------------------
# antenna_strict.sh  Kit antenna deck without credit for far diodes
# ----------------------------------------------------------------------
# The kit's antenna deck credits a net with a protection diode wherever a
# diode joins it, even through a higher metal, so a gate behind a long
# lower-metal wire whose diode joins only higher up passes. The pad cells'
# and SRAMs' abstracts carry no antenna values, so the flow's own repair
# sees no gate area at their inputs either. This script writes a copy of
# the kit's deck under the build folder at run time, with the diode
# credit removed, runs it on the merged GDS (cells and wires, before
# fill), and leaves the judgement to flow/antenna_judge.py.
#
# Usage: antenna_strict.sh BUILD   (reads BUILD/merged.gds, writes
# BUILD/antenna_strict/{strict.drc,report.lyrdb,klayout.log})
set -euo pipefail
build=${1:?usage: antenna_strict.sh BUILD}
# KLayout opens a relative report path from the input's folder, so both
# paths are made absolute (a relative BUILD left no report in run R10).
[ -d "$build" ] || { echo "antenna_strict: no folder $build" >&2; exit 1; }
build=$(cd "$build" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
out=$build/antenna_strict
[ -f "$kit_deck" ] || { echo "antenna_strict: no kit deck $kit_deck" >&2; exit 1; }
[ -f "$build/merged.gds" ] || { echo "antenna_strict: no $build/merged.gds" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out/report.lyrdb"

# Three edits, each checked: no diode presence, the diode term in every
# ratio, and the deck's own folder for its includes.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
    grep -qF -- "$pattern" "$out/strict.drc" || { echo "antenna_strict: edit missing in the deck copy: $pattern" >&2; exit 1; }
done

topcell=$("$PYTHON_EXE" -c "
import sys, klayout.db as db
layout = db.Layout(); layout.read(sys.argv[1])
tops = [c.name for c in layout.top_cells()]
print(tops[0] if len(tops) == 1 else '')" "$build/merged.gds")
[ -n "$topcell" ] || { echo "antenna_strict: $build/merged.gds has no single top cell" >&2; exit 1; }
klayout -b -r "$out/strict.drc" -rd input="$build/merged.gds" -rd topcell="$topcell" \
    -rd report="$out/report.lyrdb" > "$out/klayout.log" 2>&1
[ -f "$out/report.lyrdb" ] || { echo "antenna_strict: the deck wrote no report" >&2; exit 1; }
echo "antenna_strict: $out/report.lyrdb"
