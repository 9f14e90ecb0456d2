# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

source flow/setup.tcl
set design [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/global_place.odb"}]
set start  [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "$build/scan.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# ======================================================================
# Outline and utilization
# ======================================================================
# The outline is frozen, so any move of the die or the core box fails.
# Utilization is judged on the scan netlist before placement, because
# repair buffers come later.
set frozen [list 0 0 [expr {round($die_side * $dbu)}] [expr {round($die_side * $dbu)}]]
foreach value $core_box {
    lappend frozen [expr {round($value * $dbu)}]
}
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result outline [expr {$outline eq $frozen}] \
    [format "die %.2f x %.2f um, core (%.2f, %.2f) to (%.2f, %.2f) um, frozen die %.0f um, core (%s) to (%s) um" \
        [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core yMin]] \
        [microns [$core xMax]] [microns [$core yMax]] $die_side \
        [join [lrange $core_box 0 1] ", "] [join [lrange $core_box 2 3] ", "]]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
result utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 1.0}] \
    [format "%.2f%% of the frozen core at the floorplan, target %.0f%%" $utilization [expr {100.0 * $target_utilization}]]

# ======================================================================
# Pad ring
# ======================================================================
set pad_order(west)  {vdd_w0 vss_w0 tdm0_bclk tdm0_fsync tdm0_data tdm1_bclk tdm1_fsync tdm1_data iovdd_w iovss_w
                      tdm2_bclk tdm2_fsync tdm2_data tdm3_bclk tdm3_fsync tdm3_data vdd_w1 vss_w1}
set pad_order(east)  {vdd_e0 vss_e0 dsd_clk dsd_data0 dsd_data1 dsd_data2 dsd_data3 iovdd_e iovss_e
                      dsd_data4 dsd_data5 dsd_data6 dsd_data7 vdd_e1 vss_e1}
set pad_order(north) {vdd_n0 vss_n0 dsd_data8 dsd_data9 dsd_data10 dsd_data11 iovdd_n iovss_n
                      dsd_data12 dsd_data13 dsd_data14 dsd_data15 vdd_n1 vss_n1}
set pad_order(south) {core_clk rst_n vdd_s vss_s spi_sclk spi_cs_n spi_mosi spi_miso iovdd_s iovss_s
                      test_mode scan_en scan_in0 scan_in1 scan_in2 scan_out0 scan_out1 scan_out2}

foreach side {west east north south} {
    set wrong {}
    set positions {}
    foreach name $pad_order($side) {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL" || ![$inst isPlaced]} {
            lappend wrong $name
            continue
        }
        set box [$inst getBBox]
        set on_side [switch $side {
            west  {expr {[$box xMax] <= [$core xMin]}}
            east  {expr {[$box xMin] >= [$core xMax]}}
            south {expr {[$box yMax] <= [$core yMin]}}
            north {expr {[$box yMin] >= [$core yMax]}}
        }]
        if {!$on_side} {
            lappend wrong $name
        }
        lappend positions [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    }
    set ordered [expr {$positions eq [lsort -integer $positions]}]
    result pads_$side [expr {![llength $wrong] && $ordered}] \
        "[llength $pad_order($side)] pads, misplaced: [expr {[llength $wrong] ? $wrong : "none"}], in order: [expr {$ordered ? "yes" : "no"}]"
}

# ======================================================================
# Macros
# ======================================================================
set eb_height   136.97
set coef_height 118.78
set core_height [microns [$core dy]]
set macro_plan [list \
    u_eb0   MX 80.0  0.0 \
    u_eb1   R0 80.0  [expr {$eb_height + 130.0}] \
    u_eb2   MX 80.0  [expr {$core_height - 2 * $eb_height - 130.0}] \
    u_eb3   R0 80.0  [expr {$core_height - $eb_height}] \
    u_coef0 MX 863.0 0.0 \
    u_coef1 R0 863.0 [expr {$coef_height + 120.0}] \
    u_hist  MX 863.0 [expr {2 * $coef_height + 140.0}] \
    u_coef2 MX 863.0 [expr {$core_height - 2 * $coef_height - 120.0}] \
    u_coef3 R0 863.0 [expr {$core_height - $coef_height}]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {name orientation x y} $macro_plan {
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result macro_$name 0 "[llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set at_x [expr {[microns [$box xMin]] - $core_x}]
    set at_y [expr {[microns [$box yMin]] - $core_y}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set placed_as_plan [expr {[$inst getOrient] eq $orientation && abs($at_x - $x) < 1.0 && abs($at_y - $y) < 1.0}]
    result macro_$name [expr {$inside && $on_grid && $fixed && $placed_as_plan}] \
        [format "%s at (%.2f, %.2f) core um, plan %s at (%.2f, %.2f), inside %d, grid %d, fixed %d" \
            [$inst getOrient] $at_x $at_y $orientation $x $y $inside $on_grid $fixed]
}

set overlaps {}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
result macro_overlap [expr {![llength $overlaps]}] "[llength $macros] macros, overlaps: [llength $overlaps]"

# ======================================================================
# Keep-outs
# ======================================================================
# No row and no cell may enter the 10 um halo of a macro, and the four
# corridor blockages must be present and soft.
set halo [expr {10 * $dbu}]
set rows_in_halo 0
set cells_in_halo 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} {
            incr rows_in_halo
        }
    }
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isCore] || ![$cell isPlaced]} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x2 && $x1 < [$c xMax] && [$c yMin] < $y2 && $y1 < [$c yMax]} {
            incr cells_in_halo
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result keepouts [expr {$rows_in_halo == 0 && $cells_in_halo == 0 && $soft >= 4}] \
    "rows in halos $rows_in_halo, cells in halos $cells_in_halo, soft corridor blockages $soft"

# ======================================================================
# Scan chains
# ======================================================================
# Each chain is followed from its scan_in pad through the scan inputs
# and lockup latches to its scan_out pad, and must hold every scan flop
# once between them.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set all_flops 0
set wrong_enable 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        incr all_flops
        if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
            incr wrong_enable
        }
    }
}

set chained 0
set chain_count 0
for {set chain 0} {$chain < 8} {incr chain} {
    set pad_in [$block findInst u_pad_scan_in$chain]
    if {$pad_in eq "NULL"} break
    set net [[$pad_in findITerm p2c] getNet]
    set out_term [[$block findInst u_pad_scan_out$chain] findITerm c2p]
    set length 0
    set latches 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length + $latches < 20000} {
        if {$net eq [$out_term getNet]} {
            set ended 1
        }
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SCD" && [regexp {^sg13g2_sdf} $master]) || ($pin eq "D" && $master eq $lockup_latch)} {
                set next $iterm
            }
        }
        if {$next eq ""} break
        set inst [$next getInst]
        if {[[$inst getMaster] getName] eq $lockup_latch} {
            incr latches
        } else {
            incr length
            set last $inst
        }
        set net [[$inst findITerm Q] getNet]
        set ended 0
    }
    if {$net ne "NULL" && $net eq [$out_term getNet]} {
        set ended 1
    }
    set first_stage 0
    if {$last ne ""} {
        set loads {}
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne [$out_term getInst]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            set first_stage 1
        }
    }
    incr chained $length
    incr chain_count
    result chain_$chain [expr {$ended && $length > 0 && !$first_stage}] \
        "$length flops, $latches lockup latches, reaches scan_out $ended, ends on a synchronizer first stage $first_stage"
}
result chains [expr {$chain_count == $scan_chains && $chained == $all_flops && $wrong_enable == 0}] \
    "$chain_count chains hold $chained of $all_flops scan flops, scan enables elsewhere $wrong_enable"

# ======================================================================
# Routing layers
# ======================================================================
# Signals stay on Metal1 to Metal5. Tracks there share one grid.
set tech [[ord::get_db] getTech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layers_ok [expr {[lindex $signal_layers 0] in $allowed && [lindex $signal_layers end] in $allowed}]
set track_faults {}
foreach name $allowed {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL"} {
        lappend track_faults $name
        continue
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    if {$x_step != 480 || $y_step != 420} {
        lappend track_faults $name
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        set layer [[$shape getTechLayer] getName]
        if {[string match TopMetal* $layer]} {
            incr high_wires
        }
    }
}
result layers [expr {$layers_ok && ![llength $track_faults] && $high_wires == 0}] \
    "signal layers [join $signal_layers -], track faults: [expr {[llength $track_faults] ? $track_faults : "none"}], signal wires on top metal $high_wires"

# ======================================================================
# Legality and supplies
# ======================================================================
set legal [expr {![catch {check_placement -verbose} message]}]
result placement $legal [expr {$legal ? "check_placement clean" : $message}]
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    result grid_$net $connected [expr {$connected ? "every shape and instance connected" : $message}]
}

# check_power_grid sees only pins already on the net, so every supply
# pin is also held to a net of its own kind.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $loose]}] \
    "[llength $loose] supply pins off their nets[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}]"

if {$failures} {
    utl::error FLW 50 "$failures floorplan checks failed on $design"
}
utl::info FLW 51 "every floorplan check passed on $design"
