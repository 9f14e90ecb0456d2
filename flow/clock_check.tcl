# ----------------------------------------------------------------------
# clock_check.tcl  Insertion delay and skew of every clock
# ----------------------------------------------------------------------
# For each clock of the mode, the arrival of the active edge at every
# register and SRAM clock pin, counted from the clock's pad, at the slow
# corner with the SDC's derates (late arrivals), less the arrival of the
# same edge at the clock's port (the board driver's delay into the pad).
# Sinks are grouped by clock and active edge: a register's triggering
# edge, a latch's closing edge (where it captures).
# Insertion delay is the largest arrival of a group, skew the largest
# less the smallest. Clock gates and muxes are no sinks. Parasitics come from SPEF_slow.spef when SPEF names a stem,
# else from placement estimates (then the figures are estimates).
#
# Environment: STAGE (database under the build folder), MODE (func or
# shift), SPEF (optional stem), REPORT (output file), LIMITS (optional, a
# Tcl dict of clock -> {insertion skew} in ns overriding the
# specification's limits; used only to show the check failing).
# Exits with status 1 when a clock misses a limit or reaches no sink.

source flow/setup.tcl
read_clock_helpers
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage  $::env(STAGE)
set report $::env(REPORT)

# The specification's limits: insertion delay and skew in ns.
set limits {
    CORE_CLK {3.5 0.6}
    BCLK0    {3.5 0.5}
    BCLK1    {3.5 0.5}
    BCLK2    {3.5 0.5}
    BCLK3    {3.5 0.5}
    DSD_CLK  {3.5 0.5}
    SCAN_CLK {3.5 0.6}
}
if {[info exists ::env(LIMITS)]} {
    set limits [dict merge $limits $::env(LIMITS)]
}

read_libraries
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $mode
read_rc
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_parasitics $::env(SPEF)
    set source "SPEF $::env(SPEF)_slow.spef"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}
set_propagated_clock [all_clocks]

# ======================================================================
# Arrivals
# ======================================================================
proc port_arrival {clock edge} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set times [::clock_arrival::edges [lindex [$source vertices] 0] $edge max]
    if {![dict exists $times [list $clock slow $edge]]} {
        error "no $edge arrival of $clock at its port"
    }
    dict get $times [list $clock slow $edge]
}

proc is_latch {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set latch 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "Latch En to Q"} { set latch 1 }
    }
    $edges finish
    return $latch
}

proc late_arrivals {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        # A latch captures when it closes, on the edge after the one that
        # opens it (the lockup latches open on the falling edge).
        if {[is_latch $pin]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        dict for {key time} [::clock_arrival::edges $vertex $edge max] {
            lassign $key clock corner mark
            if {$corner ne "slow" || $mark ne $edge} continue
            set group "$clock $edge"
            set time [expr {$time - [port_arrival $clock $edge]}]
            set name [sta::get_full_name $pin]
            if {![dict exists $found $group $name] || $time > [dict get $found $group $name]} {
                dict set found $group $name $time
            }
        }
    }
    return $found
}

set arrivals [late_arrivals]
set failed 0
set lines {}
lappend lines "clock check: mode $mode, stage $stage, slow corner, late arrivals with derates, $source"
lappend lines [format "%-14s %6s %8s %8s %8s %8s %8s %8s  %s" group sinks min_ns mean_ns max_ns skew_ns lim_ins lim_skew verdict]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    if {![dict exists $limits $clock]} {
        lappend lines "$clock: no limit known"
        set failed 1
        continue
    }
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set groups [lsort [lmap group [dict keys $arrivals] {expr {[lindex $group 0] eq $clock ? $group : [continue]}}]]
    if {![llength $groups]} {
        lappend lines "$clock: reaches no register"
        set failed 1
        continue
    }
    foreach group $groups {
        set times [lmap {pin t} [dict get $arrivals $group] {expr {$t * 1e9}}]
        set lo [tcl::mathfunc::min {*}$times]
        set hi [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$hi - $lo}]
        set verdict pass
        if {$hi > $insertion_limit || $skew > $skew_limit} {
            set verdict FAIL
            set failed 1
        }
        lappend lines [format "%-14s %6d %8.3f %8.3f %8.3f %8.3f %8.2f %8.2f  %s" \
            $group [llength $times] $lo $mean $hi $skew $insertion_limit $skew_limit $verdict]
        # The earliest and latest three pins of the group
        set ranked [lsort -real -index 1 [lmap {pin t} [dict get $arrivals $group] {list $pin [expr {$t * 1e9}]}]]
        foreach entry [lsort -unique [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]]] {
            lappend lines [format "    %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
}
lappend lines [expr {$failed ? "RESULT FAIL" : "RESULT PASS"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $failed
