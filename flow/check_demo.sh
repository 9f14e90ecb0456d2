#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_demo.sh  Each CI check shown failing on a damaged input
# ----------------------------------------------------------------------
set -u -o pipefail

build=build/flow
work=$build/demo
openroad="openroad -no_init -threads 4 -exit"
mkdir -p "$work"
rm -f "$work"/*.log
failed_to_fail=0

# ONLY limits the run to the named cases.

# Runs one check on a damaged input and expects it to fail with the
# given line in its log.
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $name "* ]]; then
        return
    fi
    if "$@" > "$work/$name.log" 2>&1; then
        echo "NOT CAUGHT  $name (check passed on a damaged input)"
        failed_to_fail=1
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "caught      $name: $(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-110)"
    else
        echo "NOT CAUGHT  $name (failed without '$pattern', see $work/$name.log)"
        failed_to_fail=1
    fi
}

# Writes a damaged copy of the placed database.
damage() {
    local name=$1 edit=$2
    if [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $name "* ]]; then
        return
    fi
    cat > "$work/$name.tcl" <<EOF
read_db $build/global_place.odb
set block [ord::get_db_block]
proc macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[\$inst getMaster] isBlock] && [string match "*.\$name.*" [\$inst getName]]} {
            return \$inst
        }
    }
}
$edit
write_db $work/$name.odb
EOF
    $openroad "$work/$name.tcl" > "$work/$name.damage.log" 2>&1 || { echo "cannot damage $name"; exit 1; }
}

# ======================================================================
# Floorplan and scan targets
# ======================================================================
damage moved_outline '
set rect [odb::Rect]
$rect init 0 0 2600000 2600000
$block setDieArea $rect'
expect_failure moved_outline "FAIL  outline" env ODB=$work/moved_outline.odb $openroad flow/check_floorplan.tcl

damage moved_pad '
set a [$block findInst u_pad_tdm0_data]
set b [$block findInst u_pad_tdm1_bclk]
lassign [$a getLocation] ax ay
lassign [$b getLocation] bx by
$a setPlacementStatus PLACED
$b setPlacementStatus PLACED
$a setLocation $bx $by
$b setLocation $ax $ay'
expect_failure moved_pad "FAIL  pads_west" env ODB=$work/moved_pad.odb $openroad flow/check_floorplan.tcl

damage flipped_macro '
set inst [macro u_coef1]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM'
expect_failure flipped_macro "FAIL  macro_u_coef1" env ODB=$work/flipped_macro.odb $openroad flow/check_floorplan.tcl

damage overlapping_macro '
set inst [macro u_hist]
$inst setPlacementStatus PLACED
lassign [[macro u_coef1] getLocation] x y
$inst setLocation $x [expr {$y + 50000}]
$inst setPlacementStatus FIRM'
expect_failure overlapping_macro "FAIL  macro_overlap" env ODB=$work/overlapping_macro.odb $openroad flow/check_floorplan.tcl

damage cell_in_halo '
set box [[macro u_eb1] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMax] + 1260}]
        break
    }
}'
expect_failure cell_in_halo "FAIL  keepouts" env ODB=$work/cell_in_halo.odb $openroad flow/check_floorplan.tcl

damage broken_chain '
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}'
expect_failure broken_chain "FAIL  chains" env ODB=$work/broken_chain.odb $openroad flow/check_floorplan.tcl

damage loose_core '
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [expr {[$core xMin] - 60000}] [expr {[$core yMin] - 60000}] [$core xMax] [$core yMax]]'
expect_failure loose_core "FAIL  utilization" env START_ODB=$work/loose_core.odb $openroad flow/check_floorplan.tcl

damage stray_tracks '
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer Metal3]]
odb::dbTrackGrid_destroy $grid
make_tracks Metal3 -x_offset 0 -x_pitch 0.96 -y_offset 0 -y_pitch 0.42'
expect_failure stray_tracks "FAIL  layers" env ODB=$work/stray_tracks.odb $openroad flow/check_floorplan.tcl

# ======================================================================
# Legality and supplies
# ======================================================================
damage unconnected_supply '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        [$inst findITerm VDD] disconnect
        break
    }
}'
expect_failure unconnected_supply "FAIL  supply_pins" env ODB=$work/unconnected_supply.odb $openroad flow/check_floorplan.tcl

damage illegal_cell '
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 110}] [expr {$y + 700}]
        break
    }
}'
expect_failure illegal_cell "FAIL  placement" env ODB=$work/illegal_cell.odb $openroad flow/check_floorplan.tcl

# ======================================================================
# Constraints
# ======================================================================
rm -rf "$work/sdc_unmatched" "$work/sdc_unconstrained"
cp -r constraints "$work/sdc_unmatched"
echo 'set_input_delay -clock BCLK0 -max 18.0 [get_ports tdm0_dta]' >> "$work/sdc_unmatched/func.sdc"
expect_failure unmatched_constraint "FLW-0002" \
    env SDC_DIR=$work/sdc_unmatched MODE=func STAGE=global_place $openroad flow/timing.tcl

cp -r constraints "$work/sdc_unconstrained"
sed -i '/tdm\${port}_fsync tdm\${port}_data/,/-max 18.0/d' "$work/sdc_unconstrained/func.sdc"
expect_failure unconstrained_endpoint "unconstrained endpoints" \
    env SDC_DIR=$work/sdc_unconstrained MODE=func STAGE=global_place $openroad flow/timing.tcl

if [ $failed_to_fail -ne 0 ]; then
    echo "a check passed on a damaged input"
    exit 1
fi
echo "every check failed on its damaged input"
