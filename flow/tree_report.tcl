# ----------------------------------------------------------------------
# tree_report.tcl  Clock trees by level: cells, loads, slews, arrivals, power
# ----------------------------------------------------------------------
# Walks every clock tree from its port through the pad, buffers,
# inverters, clock gates (CLK to GCLK) and clock muxes (A0 to X), in
# function mode, and writes under OUT:
#   tree_cells.tsv  one row a tree cell: clock, side of the clock gates,
#                   level (cells from the pad), role, cell, loads, sinks,
#                   net span (pin box half perimeter), load, output slew (slow), power (typical)
#   leaves.tsv      one row a leaf buffer: clock, location, sinks, mean
#                   late arrival of its sinks at the slow corner
#   tree_report.txt the summary: cells by clock, side, level and cell,
#                   leaf arrival histograms, dummy loads and delay cells,
#                   clock-pin slew, and the clock group's power.
# Arrivals are late, rising, slow corner, with the constraints' derates,
# counted from the clock's port, as the clock check counts them.
# Power is at the typical corner. The activity comes from ACTIVITY (a
# sign-off run's activity.tcl, which sets every pin of the netlist it
# was made from): a tree pin that it does not name takes the activity of
# the nearest clock gate output or port above it, so that trees built
# after that run are weighed with the same gate duty.
#
# Environment: STAGE (database under the build folder), SPEF (optional
# stem: STEM_slow.spef and STEM.spef; else placement estimates, and the
# figures are estimates), OUT (folder), ACTIVITY (optional activity.tcl;
# without it no power is given).

source flow/setup.tcl
read_clock_helpers
foreach name {STAGE OUT} {
    if {![info exists ::env($name)]} { utl::error FLW 120 "$name is not set" }
}
set stage $::env(STAGE)
set out   $::env(OUT)
file mkdir $out
if {![file exists $build/$stage.odb]} { utl::error FLW 121 "no database $build/$stage.odb" }

# ======================================================================
# Corners: slow for arrivals and slews, typical for power and pin slew
# ======================================================================
define_corners slow typical
foreach {corner cell_view sram_view io_view} {
    slow    slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C
    typical typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C
} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    foreach sram $srams {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
    }
    read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$io_view.lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints func
set corner_scale {slow 1.12 typical 1.0}
read_rc
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach {corner suffix} {slow _slow typical ""} {
        set file $::env(SPEF)$suffix.spef
        if {![file exists $file]} { utl::error FLW 122 "no parasitics $file" }
        read_spef -corner $corner $file
    }
    set source "extracted parasitics $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set slow    [sta::find_scene slow]
set typical [sta::find_scene typical]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Helpers
# ======================================================================
proc pin_of {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late rising arrival and slew of the clock at a pin, slow corner, in ns
proc arrival_slew {pin clock} {
    if {$pin eq "NULL" || $pin eq ""} { return {} }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found {}
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
        if {$corner ne "slow" || $name ne $clock} continue
        set found [list [expr {[$path arrival] * 1e9}] [scene_slew $pin $::slow]]
    }
    $paths finish
    return $found
}

proc port_arrival {clock} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set times [::clock_arrival::edges [lindex [$source vertices] 0] rise max]
    if {![dict exists $times [list $clock slow rise]]} {
        utl::error FLW 123 "no arrival of $clock at its port"
    }
    expr {[dict get $times [list $clock slow rise]] * 1e9}
}

# Output slew of a pin at the typical corner (largest of rise and fall)
proc scene_slew {pin scene} {
    set worst 0.0
    foreach rf {rise fall} {
        set value [string trim [[lindex [$pin vertices] 0] slew_scenes_string $rf [list $scene] max 0 6]]
        if {![string is double -strict $value]} { utl::error FLW 126 "no slew at [get_full_name $pin]: $value" }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Half perimeter of the box of a net's pins, in um (the routed length is
# not read: odb's wire length does not reach Tcl as a number)
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc role_of {inst} {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    foreach {pattern role} {
        u_pad_*      pad
        u_clk_trunk_* trunk
        clkload*     dummy
        delaybuf*    delay
        clk_delay_*  gate_delay
        clk_bdelay_* branch_delay
        clk_split_*  split
        clk_stray_*  stray
        clk_far_*    far
        clk_part_*   part
        clk_hang_*   hang
        clkbuf_*     tree
    } {
        if {[string match $pattern $name]} { return $role }
    }
    if {[string match sg13g2_slgcp* $cell]} { return gate }
    if {[string match sg13g2_mux2* $cell]} { return mux }
    return other
}

# ======================================================================
# Activity
# ======================================================================
set with_power [expr {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""}]
if {$with_power} {
    if {![file exists $::env(ACTIVITY)]} { utl::error FLW 124 "no activity file $::env(ACTIVITY)" }
    namespace eval ::so {}
    source $::env(ACTIVITY)
}
proc user_activity {pin} {
    set activity [get_property $pin activity]
    if {[lindex $activity 2] eq "user"} { return [lrange $activity 0 1] }
    return {}
}

# ======================================================================
# Walk
# ======================================================================
set roots {core_clk CORE_CLK tdm0_bclk BCLK0 tdm1_bclk BCLK1 tdm2_bclk BCLK2 tdm3_bclk BCLK3 dsd_clk DSD_CLK}
set rows {}
set leaves {}
set sink_slews {}
set port_time {}
set unset_pins 0
foreach {port clock} $roots {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { utl::error FLW 125 "no port $port" }
    dict set port_time $clock [port_arrival $clock]
    set activity {}
    if {$with_power} {
        set activity [user_activity [sta::find_pin $port]]
        if {$activity eq ""} { set activity [user_activity [get_ports $port]] }
    }
    # Queue entries: net, side, level of its driver, activity
    set queue [list [list [$bterm getNet] above 0 $activity $port]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net side level activity parent
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            # Bond pads have no timing view, and antenna diodes are no sinks
            if {[string match bondpad* $cell] || [string match sg13g2_antenna* $cell]} continue
            set pin_name [[$iterm getMTerm] getName]
            set output ""
            set next_side $side
            if {[string match sg13g2_IOPad* $cell] && $pin_name eq "pad"} {
                set output p2c
            } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set output [expr {[string match sg13g2_inv* $cell] ? "Y" : "X"}]
            } elseif {[string match sg13g2_slgcp* $cell] && $pin_name eq "CLK"} {
                set output GCLK
                set next_side below
            } elseif {[string match sg13g2_mux2* $cell] && $pin_name eq "A0"} {
                set output X
            }
            if {$output eq ""} {
                # A sink: register, latch, SRAM, or a mux's test input
                dict lappend sink_slews $clock [list [$inst getName]/$pin_name [scene_slew [pin_of $iterm] $::typical]]
                continue
            }
            set role [role_of $inst]
            set out_iterm [$inst findITerm $output]
            set out_net [expr {$out_iterm eq "NULL" ? "NULL" : [$out_iterm getNet]}]
            set loads 0
            set sinks 0
            set length 0.0
            set slew 0.0
            set load_ff 0.0
            set arrival ""
            set below_activity $activity
            if {$with_power && $role eq "gate"} {
                set gate_activity [user_activity [pin_of $out_iterm]]
                if {$gate_activity ne ""} { set below_activity $gate_activity }
            }
            if {$out_net ne "NULL"} {
                set sink_times {}
                foreach load [$out_net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_cell [[[$load getInst] getMaster] getName]
                    if {[string match sg13g2_antenna* $load_cell]} continue
                    incr loads
                    set load_pin [[$load getMTerm] getName]
                    set through [expr {[regexp {^sg13g2_(buf|inv)_} $load_cell] ||
                                       ([string match sg13g2_slgcp* $load_cell] && $load_pin eq "CLK") ||
                                       ([string match sg13g2_mux2* $load_cell] && $load_pin eq "A0")}]
                    if {!$through} {
                        incr sinks
                        set found [arrival_slew [pin_of $load] $clock]
                        if {[llength $found]} { lappend sink_times [lindex $found 0] }
                    }
                }
                set length [net_length $out_net]
                set out_pin [pin_of $out_iterm]
                set found [arrival_slew $out_pin $clock]
                if {[llength $found]} { lassign $found arrival slew }
                set load_ff [expr {[[$out_pin net] capacitance $::slow max] * 1e15}]
                if {$sinks > 0 && [llength $sink_times] && $role ne "pad"} {
                    lassign [$inst getLocation] lx ly
                    set mean [expr {[tcl::mathop::+ {*}$sink_times] / [llength $sink_times] - [dict get $port_time $clock]}]
                    lappend leaves [list $clock $side [$inst getName] $cell $role \
                        [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] $sinks $mean]
                }
                lappend queue [list $out_net $next_side [expr {$level + 1}] $below_activity [$inst getName]]
            }
            # Power at the typical corner, with the tree's own activity
            # on any pin the activity file does not name
            set power {0 0 0 0}
            if {$with_power} {
                if {$activity ne ""} {
                    foreach p [list [pin_of $iterm]] {
                        if {[user_activity $p] eq ""} { sta::set_power_pin_activity $p {*}$activity; incr unset_pins }
                    }
                }
                if {$out_iterm ne "NULL" && $below_activity ne ""} {
                    set p [pin_of $out_iterm]
                    if {[user_activity $p] eq ""} { sta::set_power_pin_activity $p {*}$below_activity; incr unset_pins }
                }
            }
            lassign [$inst getLocation] ix iy
            lappend rows [list [$inst getName] $cell $clock $side [expr {$level + 1}] $role \
                              $loads $sinks $length $load_ff $slew $arrival $parent \
                              [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
        }
    }
}

# Power after every activity is set, since an output's switching
# depends on its loads' pins.
set power_of {}
if {$with_power} {
    foreach row $rows {
        set inst [sta::find_instance [lindex $row 0]]
        dict set power_of [lindex $row 0] [sta::instance_power $inst $typical]
    }
}

# ======================================================================
# Tables
# ======================================================================
set stream [open $out/tree_cells.tsv w]
puts $stream [join {instance cell clock side level role loads sinks hpwl_um load_ff slew_slow_ns arrival_slow_ns
                    parent x_um y_um internal_mw switching_mw leakage_mw total_mw} \t]
foreach row $rows {
    set power {0 0 0 0}
    if {[dict exists $power_of [lindex $row 0]]} { set power [dict get $power_of [lindex $row 0]] }
    puts $stream [join [concat $row [lmap p $power {format %.6f [expr {$p * 1e3}]}]] \t]
}
close $stream
set stream [open $out/leaves.tsv w]
puts $stream [join {clock side instance cell role x_um y_um sinks mean_arrival_ns} \t]
foreach leaf $leaves { puts $stream [join $leaf \t] }
close $stream
set stream [open $out/sink_slews.tsv w]
puts $stream "clock\tpin\tslew_typical_ns"
dict for {clock values} $sink_slews {
    foreach value $values { puts $stream "$clock\t[join $value \t]" }
}
close $stream
set stream [open $out/source.txt w]
puts $stream "stage $stage, $source, power [expr {$with_power ? "from $::env(ACTIVITY)" : "not computed"}], tree pins given their root's activity: $unset_pins"
close $stream
puts "tree cells [llength $rows], leaves [llength $leaves], pins given a root activity $unset_pins"
puts "TREE REPORT FINISHED"
