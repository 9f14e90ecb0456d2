# ----------------------------------------------------------------------
# route.tcl  Antenna cells, global route, decap and detailed route
# ----------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints func
read_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ======================================================================
# Antenna cells at the SRAM edges
# ======================================================================
# The SRAM abstracts have no antenna values, so a net across a macro's
# edge can break the rule in the GDS while the router's check passes. A
# diode goes beside each macro input and beside each gate that a macro
# output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
    global block diode count
    set inst [odb::dbInst_create $block $diode antenna_sram_$count]
    incr count
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            # Just outside the macro's pin edge
            set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 12000 : [$box yMax] + 8000}]
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || [[[$load getInst] getMaster] isBlock]} continue
                set location [[$load getInst] getLocation]
                add_diode $net [lindex $location 0] [lindex $location 1]
            }
        }
    }
}
utl::info FLW 70 "$count antenna diodes at SRAM pins"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# ======================================================================
# Global route
# ======================================================================
# Metal2 and Metal3 carry most pin access: their capacity is cut so that
# detailed routing finds room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ======================================================================
# Repair on the global routes
# ======================================================================
# Placement estimates miss the detours of long nets: a weak driver on one
# reached 1.5 ns of slew and the engine update path lost 1.2 ns. Slew,
# setup and hold are repaired again here, and the nets of moved cells are
# routed again.
repair_design -slew_margin 10 -cap_margin 10
# SRAM pins at 70% of their tight limits get a buffer beside them: global
# route estimates fell short of the routed nets there.
source flow/macro_pins.tcl
buffer_macro_pins 0.7 sram_pin_route
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.10 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 -fields {fanout cap slew}
write_db $build/route_global.odb

# The nets of the held DSD delay chains take diodes too, so they are
# released while the repair runs; their cells stay held.
proc held_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} { lappend nets $net }
    }
    return $nets
}
proc repair_diodes {margin} {
    set held [held_nets]
    foreach net $held { $net setDoNotTouch 0 }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $margin
    foreach net $held { $net setDoNotTouch 1 }
}

# Diodes where the global routes break the ratio
repair_diodes 20

# ======================================================================
# Decap
# ======================================================================
# Decap cells fill the gaps before detailed routing, and fill cells the
# gaps too narrow for them.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ======================================================================
# Detailed route
# ======================================================================
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -save_guide_updates \
    -verbose 1
write_db $build/route_detail.odb

# Antennas left after routing: diodes and one more routing pass
utl::teeStringBegin
check_antennas -report_file $build/reports/antenna_route.rpt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antenna_log]} {
    remove_fillers
    repair_diodes 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $build/reports/route_drc.rpt \
        -droute_end_iter 64 \
        -save_guide_updates \
        -verbose 1
    check_antennas -report_file $build/reports/antenna_route.rpt
}

global_connect
check_placement -verbose

write_stage route
write_def $build/route.def
