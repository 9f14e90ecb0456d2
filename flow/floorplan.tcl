# ----------------------------------------------------------------------
# floorplan.tcl  Die, pad ring, macro tiers and keep-outs
# ----------------------------------------------------------------------

source flow/setup.tcl
read_views
read_libraries
read_verilog $build/synth.v
link_design leyburn_chip
read_constraints func
set block [ord::get_db_block]

# ======================================================================
# Synthesis buffers and ties
# ======================================================================
# Yosys leaves one tie cell of each kind for the whole chip.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    lassign [split $tie /] cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Only ABC's own buffers go. An empty list would strip every buffer,
# the DSD output delay chains included.
set abc_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend abc_buffers [$inst getName]
    }
}
if {[llength $abc_buffers]} {
    remove_buffers {*}$abc_buffers
}

# The DSD hold delay chains of the RTL must survive every later repair.
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dlygate} [[$inst getMaster] getName]] && ![regexp {^_[0-9]+_$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ======================================================================
# Core area
# ======================================================================
# Flops are counted at the size of the scan flop that replaces them.
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isCore]} {
        if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
            set master [$db findMaster sg13g2_s$flop]
        }
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::info FLW 10 [format "cell area %.0f um2, macro area %.0f um2, %.2f%% of the frozen core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan \
    -site CoreSite \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area $core_box

# ======================================================================
# Tracks
# ======================================================================
# Metal1 to Metal5 share one grid of 0.48 um by 0.42 um, aligned with
# the rows, because the platform's tracks miss the cells' pins.
set core [$block getCoreArea]
set x_offset [expr {fmod([$core xMin] / 1000.0, 0.48)}]
set y_offset [expr {fmod([$core yMin] / 1000.0, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ======================================================================
# Pad ring
# ======================================================================
make_fake_io_site -name IOLibSite  -width 1   -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# West and east run south to north, north and south west to east.
set pad_order(west) {
    vdd_w0 vss_w0 tdm0_bclk tdm0_fsync tdm0_data tdm1_bclk tdm1_fsync tdm1_data iovdd_w iovss_w
    tdm2_bclk tdm2_fsync tdm2_data tdm3_bclk tdm3_fsync tdm3_data vdd_w1 vss_w1
}
set pad_order(east) {
    vdd_e0 vss_e0 dsd_clk dsd_data0 dsd_data1 dsd_data2 dsd_data3 iovdd_e iovss_e
    dsd_data4 dsd_data5 dsd_data6 dsd_data7 vdd_e1 vss_e1
}
set pad_order(north) {
    vdd_n0 vss_n0 dsd_data8 dsd_data9 dsd_data10 dsd_data11 iovdd_n iovss_n
    dsd_data12 dsd_data13 dsd_data14 dsd_data15 vdd_n1 vss_n1
}
set pad_order(south) {
    core_clk rst_n vdd_s vss_s spi_sclk spi_cs_n spi_mosi spi_miso iovdd_s iovss_s
    test_mode scan_en scan_in0 scan_in1 scan_in2 scan_out0 scan_out1 scan_out2
}
foreach {side row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
    set pads {}
    foreach name $pad_order($side) {
        lappend pads u_pad_$name
    }
    place_pads -row $row {*}$pads
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# ======================================================================
# Macros
# ======================================================================
# Instances are found by master and by the wrapper above them, so the
# names below are the plan's.
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 11 "macro $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc macro_height {name} {
    expr {[[[find_macro $name] getMaster] getHeight] / 1000.0}
}

# Core coordinates: MX faces the pins north, R0 south. The rows make the
# core up to one row shorter than it is wide.
set core_height [expr {[$core dy] / 1000.0}]
set eb_x   80.0
set coef_x 863.0
set eb_height   [macro_height u_eb0]
set coef_height [macro_height u_coef0]
set hist_height [macro_height u_hist]
set channel_eb   130.0
set channel_coef 120.0
set hist_gap     20.0

set macro_plan [list \
    u_eb0   MX $eb_x   0.0 \
    u_eb1   R0 $eb_x   [expr {$eb_height + $channel_eb}] \
    u_eb2   MX $eb_x   [expr {$core_height - 2 * $eb_height - $channel_eb}] \
    u_eb3   R0 $eb_x   [expr {$core_height - $eb_height}] \
    u_coef0 MX $coef_x 0.0 \
    u_coef1 R0 $coef_x [expr {$coef_height + $channel_coef}] \
    u_hist  MX $coef_x [expr {2 * $coef_height + $channel_coef + $hist_gap}] \
    u_coef2 MX $coef_x [expr {$core_height - 2 * $coef_height - $channel_coef}] \
    u_coef3 R0 $coef_x [expr {$core_height - $coef_height}]]

set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
foreach {name orientation x y} $macro_plan {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
    $inst setPlacementStatus FIRM
}

# ======================================================================
# Keep-outs
# ======================================================================
# Rows stop 10 um short of every macro edge.
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The west corridor and the gap between the macro columns carry the
# clock trunk and the south pad nets past the macro tiers. Soft
# blockages keep logic out and still admit buffers.
proc soft_blockage {x1 y1 x2 y2} {
    global core_x core_y
    set dbu 1000
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
        [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
    $blockage setSoft
}

set south_tier [expr {2 * $eb_height + $channel_eb}]
set north_tier [expr {$core_height - $south_tier}]
set gap_x1 [expr {$eb_x + [[[find_macro u_eb0] getMaster] getWidth] / 1000.0 + $macro_halo}]
set gap_x2 [expr {$coef_x - $macro_halo}]
soft_blockage 0.0     0.0         [expr {$eb_x - $macro_halo}] $south_tier
soft_blockage 0.0     $north_tier [expr {$eb_x - $macro_halo}] $core_height
soft_blockage $gap_x1 0.0         $gap_x2 $south_tier
soft_blockage $gap_x1 $north_tier $gap_x2 $core_height

# ======================================================================
# Result
# ======================================================================
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
utl::info FLW 12 [format "utilization %.1f%% (cells after scan %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
utl::metric_float "floorplan__utilization" [expr {($cell_area + $macro_area) / $core_area}]
write_stage floorplan
