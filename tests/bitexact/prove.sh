#!/usr/bin/env bash
# ----------------------------------------------------------------------
# prove.sh  Bit-exactness proof of the core against release 1.0.1
# ----------------------------------------------------------------------
# reference_1_0_1.tar.gz is written by make bitexact-reference, which runs
# git archive 161249b rtl | gzip -n
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${BITEXACT_BUILD:-$root/build/bitexact}
limit=${BITEXACT_TIMEOUT:-1200}
commit=161249b
archive=$here/reference_1_0_1.tar.gz
cuts=$here/cuts.txt
start=$SECONDS

finish() {
    echo "time $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "BITEXACT PASS"
    else
        echo "BITEXACT FAIL"
    fi
    exit "$1"
}

fail() {
    echo "bitexact: $*"
    finish 1
}

# ======================================================================
# Options
# ======================================================================
plant=""
while [ $# -gt 0 ]; do
    case $1 in
        --plant)
            [ $# -ge 2 ] && [ -n "$2" ] || fail "usage: prove.sh [--plant NAME | --list]"
            plant=$2
            shift 2 ;;
        --list)
            ls "$here/plants" | sed -n 's/\.patch$//p'
            exit 0 ;;
        *)
            fail "usage: prove.sh [--plant NAME | --list]" ;;
    esac
done

# ======================================================================
# Tools and work folder
# ======================================================================
for tool in yosys python3 tar gzip patch diff timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$archive" "$cuts" "$here/cells.sv" "$here/read.ys" "$here/prove.ys" "$here/proof_model.py" "$root/design.json"; do
    [ -f "$file" ] || fail "missing $file"
done
if [ -n "$plant" ]; then
    work=$work/plant-$plant
else
    work=$work/proof
fi
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate" || fail "cannot create $work"

# ======================================================================
# Release 1.0.1 RTL
# ======================================================================
tar -xzf "$archive" -C "$work/gold" || fail "cannot unpack $archive"
if git -C "$root" rev-parse -q --verify "$commit^{commit}" > /dev/null 2>&1; then
    mkdir -p "$work/git"
    git -C "$root" archive "$commit" rtl | tar -x -C "$work/git" || fail "git archive $commit failed"
    diff -r "$work/git/rtl" "$work/gold/rtl" > "$work/archive.diff" \
        || fail "$archive differs from rtl/ of $commit, see $work/archive.diff"
    echo "reference: archive equal to rtl/ of $commit"
else
    echo "reference: $commit not in this clone, archive used as committed"
fi

# ======================================================================
# Current RTL, with a planted fault on request
# ======================================================================
cp -r "$root/rtl" "$work/gate/rtl" || fail "cannot copy rtl/"
if [ -n "$plant" ]; then
    patch_file=$here/plants/$plant.patch
    [ -f "$patch_file" ] || fail "no plant $plant (prove.sh --list)"
    # A plant is applied without fuzz, so that it never lands on other lines.
    if ! patch -d "$work/gate" -p1 -F0 --dry-run --batch < "$patch_file" > "$work/plant.log" 2>&1; then
        cat "$work/plant.log"
        fail "plant $plant no longer applies to rtl/, rewrite it against the current RTL"
    fi
    patch -d "$work/gate" -p1 -F0 --batch --no-backup-if-mismatch < "$patch_file" > /dev/null \
        || fail "plant $plant failed to apply"
    echo "plant: $plant applied to a copy of rtl/"
fi

# ======================================================================
# Elaboration
# ======================================================================
# leyburn_chip.sv only adds the pad ring and is left out on both sides.
# Boxed modules are read as black boxes in both cores.
python3 "$here/proof_model.py" --boxes "$cuts" > "$work/boxes.f" || { cat "$work/boxes.f"; fail "cannot read $cuts"; }
{
    cat "$work/boxes.f"
    echo "$here/cells.sv"
    find "$work/gold/rtl" -name '*.sv' ! -name leyburn_chip.sv | sort
} > "$work/gold/files.f"

{
    cat "$work/boxes.f"
    echo "$here/cells.sv"
    python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f != "rtl/leyburn_chip.sv"))' \
        "$root/design.json" | sed "s|^|$work/gate/|"
} > "$work/gate/files.f" || fail "cannot read the file list of design.json"

while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < <(grep -hv '^--' "$work/gold/files.f" "$work/gate/files.f")

declare -A reader
for side in gold gate; do
    ( cd "$work/$side" && timeout "$limit" yosys -q -l read.log -s "$here/read.ys" > /dev/null 2>&1 ) &
    reader[$side]=$!
done
for side in gold gate; do
    wait "${reader[$side]}" || fail "elaboration of $side failed, see $work/$side/read.log"
    [ -s "$work/$side/elaborated.json" ] || fail "no netlist from $side, see $work/$side/read.log"
done

# ======================================================================
# Proof model and register match
# ======================================================================
python3 "$here/proof_model.py" "$cuts" "$work/gold/elaborated.json" "$work/gate/elaborated.json" "$work" \
    | tee "$work/registers.txt"
model_status=${PIPESTATUS[0]}
[ "$model_status" -le 1 ] || fail "proof model not built"
echo "functional mode: scan_en tied to 0, test_mode left free"

# ======================================================================
# Equivalence
# ======================================================================
( cd "$work" && timeout "$limit" yosys -q -l prove.log -s "$here/prove.ys" > /dev/null 2>&1 )
prove_status=$?
[ "$prove_status" -eq 124 ] && fail "proof stopped after $limit s"
[ -s "$work/prove.log" ] || fail "no proof log"

total=$(sed -nE 's/^Found ([0-9]+) \$equiv cells in equiv:$/\1/p' "$work/prove.log" | tail -n 1)
counts=$(sed -nE 's/^ +Of those cells ([0-9]+) are proven and ([0-9]+) are unproven\.$/\1 \2/p' "$work/prove.log" | tail -n 1)
[ -n "$total" ] && [ -n "$counts" ] || fail "equiv_status result not found in $work/prove.log (yosys exit $prove_status)"
read -r proven unproven <<< "$counts"
echo "equivalence points $total, proven $proven, unproven $unproven"
grep -E '^ +Unproven \$equiv' "$work/prove.log" | sort -u | head -n 40

[ "$model_status" -eq 0 ] || fail "registers do not correspond"
[ "$prove_status" -eq 0 ] && [ "$unproven" -eq 0 ] && [ "$proven" -eq "$total" ] && [ "$total" -gt 0 ] \
    || fail "equivalence not proven (yosys exit $prove_status)"
finish 0
