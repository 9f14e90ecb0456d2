# ----------------------------------------------------------------------
# eco.tcl  Last timing repairs on the routed database
# ----------------------------------------------------------------------
# One round a mode. The hang round (MODE=hang) removes or adds clock-gate
# delay buffers where the extraction shows a gate late or early, hangs
# late leaves above the gates again, raises leaves for clock-pin slew and
# hangs the clock muxes' test inputs again on the extraction, and repairs
# nothing. The shift round (MODE=shift) repairs hold only, on
# the paths between clock trees that scan capture times and func does
# not. A func round repairs slew and capacitance, hold at the fast corner
# and setup at the slow one, and evens out the bits of a Gray bus whose
# spread is over its margin (flow/gray_balance.tcl). Two func rounds run,
# the second on the extraction of the first: in run R2 one round left
# -0.38 ns at sign-off, and in run R3 the first round's rerouting left 29
# pins over the slew limit. With nothing to repair, the database passes
# through.

source flow/setup.tcl
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set source $::env(SOURCE_STAGE)
set target $::env(TARGET_STAGE)
read_libraries
read_db $build/$source.odb
set ::clock_tree_built 1
# The hang round (MODE=hang) reads the shift constraints, where SCAN_CLK
# runs through the clock muxes' test inputs.
read_constraints [expr {$mode eq "hang" ? "shift" : $mode}]
read_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use
# Fill comes out and unchanged cells are locked before any parasitics are
# loaded: removing cells after them left the resizer's parasitics
# inconsistent (EST-0104). Locked cells stay put, so that only new and
# resized ones move.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# Placement estimates first, so that the resizer has a source for the
# nets that it changes, then the extraction for every other net. Without
# a source it timed its new nets on wire-load models (EST-0027), and a
# drive-1 fanout buffer that it took for light carried 224 fF once routed.
estimate_parasitics -placement
read_parasitics $build/$source

# Slew and capacitance misses that a repair can mend. The output pads'
# outside pins, their bond pads and the ports carry the board's load,
# which always exceeds the pads' Liberty limits, so they are not counted.
proc internal_electrical_misses {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [utl::redirectStringEnd]
    set count 0
    set listed 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        incr listed
        if {![string match */* $pin] || [regexp {^(IO_BOND_)?u_pad_[^/]*/pad$} $pin]} continue
        incr count
    }
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$misses > 0 && $listed == 0} {
        utl::error FLW 84 "$misses slew and capacitance misses, but none read from the report"
    }
    return $count
}

# Nets that still miss the slew limit once the design repair has run,
# and a drive-4 buffer beside each one's driver. In run R4 the second func
# round's design repair counted two slew misses on the net from XNOR
# _215183_ to product[0][9]/D and changed nothing: the XNOR has no larger
# size, and the resizer, which judges a net it would rebuffer on its
# Steiner estimate, saw no miss on a wire that the router had taken
# 0.12 pF long (1.53 ns of slew at the slow corner in the extraction).
# Nets into held cells, clock nets and nets driven by a port or an SRAM
# (flow/macro_pins.tcl) are left alone and reported.
proc buffer_slew_drivers {prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    utl::redirectStringBegin
    report_check_types -max_slew -violators -digits 3
    set text [utl::redirectStringEnd]
    set nets [dict create]
    set listed 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} continue
        incr listed
        if {![string match */* $pin] || [regexp {^(IO_BOND_)?u_pad_[^/]*/pad$} $pin]} continue
        set split [string last / $pin]
        set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 85 "slew miss on $pin: no instance $inst_name" }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} { utl::error FLW 85 "slew miss on $pin: no such pin" }
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    if {[sta::max_slew_violation_count] > 0 && $listed == 0} {
        utl::error FLW 86 "[sta::max_slew_violation_count] slew misses, but none read from the report"
    }
    set count 0
    dict for {name net} $nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || $driver eq "NULL"
            || [[[$driver getInst] getMaster] isBlock]} {
            utl::warn FLW 87 "slew miss on net $name left: held, clock, port or SRAM driven"
            continue
        }
        set inst [$driver getInst]
        set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 85 "no timing pin for the driver of $name" }
        lassign [$driver getAvgXY] ok px py
        insert_buffer -net [sta::Pin_net $pin] -buffer_cell sg13g2_buf_4 \
            -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        utl::info FLW 88 "slew miss on net $name: buffer beside its driver [$inst getName]"
        incr count
    }
    utl::info FLW 89 "$count nets buffered beside their drivers for slew"
    return $count
}

# Hold misses that the resizer leaves (RSZ-0064). In run R12's shift
# round it left the input spi_cs_n, whose pad drives the first stage of
# the SPI synchronizer alone, at -0.503 ns and inserted nothing there
# (sign-off: -0.342 ns in shift at the slow corner, run SO20), while it
# mended spi_sclk and spi_mosi with delay cells. Each endpoint still
# under 0 gets a sg13g2_dlygate4sd3_1 in front of its pin, at the pin,
# and the timing is read again, max_passes times at most; a clock pin,
# a held net or an SRAM pin is reported and left. On R12's final
# database one such cell took that endpoint from -0.36 to +0.10 ns.
proc hold_delay_cells {prefix max_passes} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set added 0
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} break
        set inserted 0
        foreach end $ends {
            set pin  [$end pin]
            set name [get_full_name $pin]
            set net  [sta::Pin_net $pin]
            set split [string last / $name]
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
            if {$inst eq "NULL" || $net eq "NULL" || $net eq ""} {
                utl::warn FLW 90 "hold miss at $name left: no instance or net"
                continue
            }
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            set dbnet [$iterm getNet]
            if {[$dbnet isDoNotTouch] || [$dbnet getSigType] ne "SIGNAL" || [[$inst getMaster] isBlock]} {
                utl::warn FLW 90 "hold miss at $name left: held, clock or SRAM pin"
                continue
            }
            lassign [$iterm getAvgXY] ok px py
            insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
            utl::info FLW 91 [format "hold miss %.3f ns at %s: delay cell %d" [expr {[$end slack] * 1e9}] $name $added]
            incr added
            incr inserted
        }
        if {!$inserted} break
    }
    utl::info FLW 92 "$added delay cells for hold misses that the repair left, worst hold now [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
    return $added
}

# The incremental route starts before any edit, so that it takes every
# net that changes.
global_route -start_incremental

# The hang round moves the clock muxes' test inputs on the extraction
# (flow/eco_hang.tcl) and repairs nothing: the shift round after it reads
# its extraction. Edits on nets with extracted parasitics stop a repair in
# the same session (EST-0104).
set rehung 0
if {$mode eq "hang"} {
    source flow/eco_hang.tcl
    # Gates that the extraction shows late or early go first, and leaves
    # above the gates that it shows late hang again, then
    # the leaves, about 125 ps at the typical corner against sign-off's
    # 150 ps (run D3: 0.270 ns slow for 184 ps typical), then the muxes'
    # test inputs on the timing with the new leaves.
    set rehung [eco_balance_gate_delays SCAN_CLK 0.10 0.10 2]
    incr rehung [eco_rehang_late_leaves SCAN_CLK 0.25]
    incr rehung [eco_raise_leaves {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.185]
    incr rehung [eco_rehang_muxes SCAN_CLK]
    set setup 0.0
    set hold  0.0
    set electrical 0
} else {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set electrical [internal_electrical_misses]
}
# Gray buses over gray_limit at the slow corner get delay cells in a func
# round (flow/gray_balance.tcl): 0.6 ns leaves 0.4 ns of the 1.0 ns
# bound to the rerouting and the fast corner. A bit is raised when it
# lies more than gray_step before the bus's latest bit, so that one
# delay cell does not carry it far past that bit.
set gray_limit 0.6
set gray_step  0.5
set gray 0
if {$mode eq "func"} {
    source flow/gray_balance.tcl
    set gray [gray_misses $gray_limit]
}
utl::info FLW 80 [format "%s on %s: setup WNS %.3f ns, hold WNS %.3f ns, %d internal slew and capacitance misses" \
    $mode $source [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical]
if {$mode eq "shift"} {
    set setup 0.0
    set electrical 0
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $rehung == 0 && $gray == 0} {
    utl::info FLW 81 "no repair needed: the database passes through unchanged"
    file copy -force $build/$source.odb $build/$target.odb
    exit
}

# ======================================================================
# Repair
# ======================================================================
# The nets of the held DSD delay chains stay held here: the resizer
# stops with an error where it would buffer ahead of a held cell.
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held $net }
}
if {$electrical > 0} {
    repair_design -slew_margin 5 -cap_margin 5 -max_utilization 75
    # The resizer leaves nets under case analysis alone, so scan_en and
    # test_mode are released for a second pass, as at placement. In trial
    # round E3 the scan_en fanout tree kept two drive-1 buffers at 1.565 ns
    # of slew, which a scratch pass with both released mended. Only func
    # rounds reach here, and func holds both at 0.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 5 -cap_margin 5 -max_utilization 75
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    # SRAM pins at 90% of their limits in the extraction get a buffer
    # beside them (flow/macro_pins.tcl).
    source flow/macro_pins.tcl
    buffer_macro_pins 0.9 sram_pin_$target
    # A slew miss that both passes left gets a drive-4 buffer beside the
    # net's driver, which then drives the buffer alone.
    buffer_slew_drivers slew_driver_$target
}
if {$hold < 0} {
    repair_timing -hold -hold_margin 0.05 -max_utilization 75
    hold_delay_cells hold_delay_$target 3
}
if {$gray > 0} {
    gray_balance gray_delay_$target $gray_limit $gray_step 2
}
if {$setup < 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 75
}
set_placement_padding -global -left 1 -right 1
detailed_placement
# Unchanged cells stay locked until the new ones are legal, so that none
# moves off its routed wires. Where a new cell found no room between
# locked ones (two buffers overlapped in one round), everything is
# legalized again with all cells free, and the incremental route takes
# the nets of the cells that moved.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set_placement_padding -global -left 0 -right 0
if {[catch {check_placement} message]} {
    utl::warn FLW 83 "new cells overlap: legalizing again with every cell free"
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    check_placement
}
# The decap cells came out with the fill; they go back into the gaps
# before the router runs again.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
# The incremental router left the double-width trunk nets cut at a
# buffer input, where it rerouted them around their tapered pin stubs,
# so they are routed afresh.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 82 "[$net getName] routed afresh"
    }
}
global_route -end_incremental

# ======================================================================
# Incremental route
# ======================================================================
detailed_route \
    -output_drc $build/reports/${target}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# Antennas left after routing: diodes in the gaps of the fill and one
# more routing pass, as in the route stage
utl::teeStringBegin
check_antennas -report_file $build/reports/antenna_$target.rpt
set antenna_log [utl::teeStringEnd]
if {![regexp {Found 0 net violations} $antenna_log]} {
    remove_fillers
    foreach net $held { $net setDoNotTouch 0 }
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    foreach net $held { $net setDoNotTouch 1 }
    filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -output_drc $build/reports/${target}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    check_antennas -report_file $build/reports/antenna_$target.rpt
}
global_connect
check_placement -verbose
write_db $build/$target.odb
