#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gds.sh BUILD  Stream the routed chip, add the seal ring and the fill
# ----------------------------------------------------------------------
# Reads BUILD/final.def. Writes BUILD/merged.gds (cells and wires, as
# the database), BUILD/sealed.gds (with the seal ring in the top cell)
# and BUILD/final.gds (with metal, Activ and GatPoly fill). Every step
# must finish cleanly.
set -euo pipefail

build=$(cd "$1" && pwd)
top=leyburn_chip
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
tech=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
gds="$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
for sram in $srams; do
    lefs="$lefs $kit/sg13g2_sram/lef/$sram.lef"
    gds="$gds $kit/sg13g2_sram/gds/$sram.gds"
done
lefs="$lefs $kit/sg13g2_io/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
gds="$gds $kit/sg13g2_io/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds"

# ======================================================================
# Stream
# ======================================================================
# The technology file finds its LEFs relative to the DEF's folder, so it
# is written there.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files $lefs \
    --reference-dir "$build" \
    --map-files "$platform/sg13g2.map"

# The SRAMs' bit-cell helpers are empty in the kit's GDS.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz \
    -rd design_name=$top \
    -rd in_def="$build/final.def" \
    -rd in_files="$gds" \
    -rd seal_file="" \
    -rd out_file="$build/merged.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="$platform/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/gds_merge.log"
if grep -q '^\[ERROR\]' "$build/logs/gds_merge.log"; then
    echo "gds.sh: the merge reported errors" >&2
    exit 1
fi

# ======================================================================
# Seal ring and fill
# ======================================================================
# The seal ring spans the die, in the top cell. The kit's fill script
# fills the metals and top metals inside it, metal_fill.py adds denser
# Metal2 to Metal5 fill between the routed wires, where the kit's grid
# leaves 800 um windows under their 25% coverage, and fill.py fills
# Activ and GatPoly in tiles, since the kit's step for those two layers
# does not finish at this die size.
die=$(awk '/^DIEAREA/ { printf "%.3f", $7 / 1000.0 }' "$build/final.def")
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$tech
klayout -n sg13g2 -zz \
    -rd width="$die" -rd height="$die" \
    -rd input="$build/merged.gds" \
    -rd output="$build/sealed.gds" \
    -r "$tech/tech/scripts/sealring.py" 2>&1 | tee "$build/logs/gds_seal.log"
klayout -n sg13g2 -zz \
    -rd output_file="$build/metal_filled.gds" \
    -rd no_activ \
    -r "$tech/tech/scripts/filler.py" \
    "$build/sealed.gds" 2>&1 | tee "$build/logs/gds_fill.log"
test -s "$build/metal_filled.gds"
klayout -n sg13g2 -zz \
    -rd input="$build/metal_filled.gds" \
    -rd output="$build/dense_filled.gds" \
    -r flow/metal_fill.py 2>&1 | tee "$build/logs/gds_fill_dense.log"
klayout -n sg13g2 -zz \
    -rd input="$build/dense_filled.gds" \
    -rd output="$build/final.gds" \
    -r flow/fill.py 2>&1 | tee "$build/logs/gds_fill_front.log"
test -s "$build/final.gds"
echo "gds.sh: $build/final.gds, die $die um"
