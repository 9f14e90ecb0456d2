# ----------------------------------------------------------------------
# gray_check.tcl  Spread and delay of the ten Gray pointer buses
# ----------------------------------------------------------------------
# A bus is the set of first synchronizer stages of one synchronizer
# instance: the write and read pointers of the four elastic buffers and
# of the output buffer. For each bit, at each corner:
#   arrival  the data's arrival at the first stage's D pin, counted from
#            the launch clock's source edge (launch clock tree included),
#            late for the largest and early for the smallest;
#   delay    the late arrival less the launching register's late clock
#            arrival, as set_max_delay -ignore_clock_latency counts it.
# Spread is the bus's largest late arrival less its smallest early one.
# Limits: spread 1.0 ns, delay 5.0 ns, at the slow and the fast corner.
#
# Environment: STAGE, SPEF (optional stem; else placement estimates), REPORT,
# SPREAD_LIMIT and DELAY_LIMIT (optional overrides, used only to show the
# check failing). Exits with status 1 on a miss or a bus not found.

source flow/setup.tcl
set stage  $::env(STAGE)
set report $::env(REPORT)
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 1.0}]
set delay_limit  [expr {[info exists ::env(DELAY_LIMIT)]  ? $::env(DELAY_LIMIT)  : 5.0}]

set buses {
    u_core.u_eb0.u_write_sync  BCLK0   9
    u_core.u_eb1.u_write_sync  BCLK1   9
    u_core.u_eb2.u_write_sync  BCLK2   9
    u_core.u_eb3.u_write_sync  BCLK3   9
    u_core.u_eb0.u_read_sync   CORE_CLK 9
    u_core.u_eb1.u_read_sync   CORE_CLK 9
    u_core.u_eb2.u_read_sync   CORE_CLK 9
    u_core.u_eb3.u_read_sync   CORE_CLK 9
    u_core.u_output.u_write_gray_sync CORE_CLK 5
    u_core.u_output.u_read_gray_sync  DSD_CLK  5
}

read_libraries
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints func
read_rc
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_parasitics $::env(SPEF)
    set source "SPEF $::env(SPEF)_slow.spef and _fast.spef"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}
sta::worst_slack_cmd max

# {corner seconds} of the clock's arrivals at a pin for side min or max,
# counted from the clock's rising source edge, which launches every
# pointer bit. At a data pin both of the data's edges count; at a clock
# pin only the rising one, the registers' active edge.
proc arrivals {pin clock side edges} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge $edges {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> corner c mark]} continue
            if {$c ne $clock || $mark ne "^"} continue
            set time [expr {[$path arrival] - [[sta::find_clock $c] time rise]}]
            if {![dict exists $found $corner] || ($side eq "max" ? $time > [dict get $found $corner] : $time < [dict get $found $corner])} {
                dict set found $corner $time
            }
        }
        $paths finish
    }
    return $found
}

# The register that drives a D pin, through buffers and inverters only
proc launcher {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?dfrbp} $master]} { return $inst }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
        set iterm [$inst findITerm A]
    }
}

set block [ord::get_db_block]
set failed 0
set lines {}
lappend lines "Gray bus check: stage $stage, $source, limits spread $spread_limit ns, delay $delay_limit ns"
lappend lines [format "%-36s %4s %-5s %9s %9s %9s  %s" bus bits corner spread_ns delay_ns launch verdict]
foreach {sync clock bits} $buses {
    set d_pins {}
    foreach inst [$block getInsts] {
        if {[string match "${sync}.stage1*" [$inst getName]]} {
            lappend d_pins [$inst findITerm D]
        }
    }
    if {[llength $d_pins] != $bits} {
        lappend lines "$sync: [llength $d_pins] first stages found, $bits expected"
        set failed 1
        continue
    }
    foreach corner {slow fast} {
        set late {}
        set early {}
        set delays {}
        set launch ""
        foreach d $d_pins {
            set pin [sta::find_pin "[[$d getInst] getName]/D"]
            set source [launcher $d]
            if {$source eq ""} {
                lappend lines "$sync: no launching register found for [[$d getInst] getName]"
                set failed 1
                continue
            }
            set clock_pin [sta::find_pin "[$source getName]/CLK"]
            set a_max [arrivals $pin $clock max {rise fall}]
            set a_min [arrivals $pin $clock min {rise fall}]
            set c_max [arrivals $clock_pin $clock max rise]
            set c_min [arrivals $clock_pin $clock min rise]
            if {![dict exists $a_max $corner] || ![dict exists $a_min $corner] ||
                ![dict exists $c_max $corner] || ![dict exists $c_min $corner]} {
                lappend lines "$sync: no $clock arrival at [[$d getInst] getName] at $corner"
                set failed 1
                continue
            }
            lappend late  [dict get $a_max $corner]
            lappend early [dict get $a_min $corner]
            lappend delays [expr {[dict get $a_max $corner] - [dict get $c_max $corner]}]
            set launch [regsub {\[[0-9]+\].*$} [$source getName] ""]
        }
        if {![llength $late]} continue
        set spread [expr {([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]) * 1e9}]
        set delay  [expr {[tcl::mathfunc::max {*}$delays] * 1e9}]
        set verdict pass
        if {$spread > $spread_limit || $delay > $delay_limit} {
            set verdict FAIL
            set failed 1
        }
        lappend lines [format "%-36s %4d %-5s %9.3f %9.3f %9s  %s" $sync [llength $late] $corner $spread $delay $clock $verdict]
    }
}
lappend lines [expr {$failed ? "RESULT FAIL" : "RESULT PASS"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $failed
