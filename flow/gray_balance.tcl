# ----------------------------------------------------------------------
# gray_balance.tcl  Delay cells that even out the bits of a Gray bus
# ----------------------------------------------------------------------
# Sourced by eco.tcl in the func rounds, with the func constraints and
# the extraction loaded. The specification holds each of the ten Gray
# pointer buses to 1.0 ns of bit-to-bit spread, which flow/gray_check.tcl
# measures as the bus's largest late arrival at a first synchronizer
# stage less its smallest early one, counted from the launch clock's
# source edge. In run R15 two buses missed it at the slow corner:
#   u_eb0 write pointer, 1.174 ns: the placer put one launch register
#     370 um from its first stage (1.17 ns against 0.38 to 0.47 ns for
#     the other eight bits);
#   output buffer write pointer, 1.070 ns: the hold repair of the shift
#     round, which times scan capture on one clock, put a delay cell on
#     two of the five bits (1.04 ns against 0.46 to 0.51 ns).
# A bus whose spread at the slow corner is over limit has each bit whose
# late arrival lies more than step before the bus's largest late
# arrival raised by a sg13g2_dlygate4sd3_1 in front of its first stage's
# D pin (about 0.65 ns at the slow corner), and the timing is read again,
# max_passes times at most. Bits are compared by their late arrivals: a
# bit's own early and late arrivals lie about 10% of its clock and data
# delay apart (the derates), so that comparing early arrivals with the
# largest late one raised every bit in trial D14 and the spread grew
# from 1.103 to 1.198 ns. A delay cell only adds to the bit's delay, so
# hold does not get worse; the bus's total delay stays far under its
# 5 ns bound.

set gray_buses {
    u_core.u_eb0.u_write_sync
    u_core.u_eb1.u_write_sync
    u_core.u_eb2.u_write_sync
    u_core.u_eb3.u_write_sync
    u_core.u_eb0.u_read_sync
    u_core.u_eb1.u_read_sync
    u_core.u_eb2.u_read_sync
    u_core.u_eb3.u_read_sync
    u_core.u_output.u_write_gray_sync
    u_core.u_output.u_read_gray_sync
}

# Arrival of a clock's data at a pin at the slow corner, late (max) or
# early (min), counted from the clock's rising source edge; empty if none.
proc gray_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> corner c mark]} continue
            if {$corner ne "slow" || $mark ne "^"} continue
            set time [expr {([$path arrival] - [[sta::find_clock $c] time rise]) * 1e9}]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# {bus spread {d_iterm late early} ...} of each bus, slow corner
proc gray_spreads {} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set result {}
    foreach bus $::gray_buses {
        set bits {}
        foreach inst [$block getInsts] {
            if {![string match "${bus}.stage1*" [$inst getName]]} continue
            set d [$inst findITerm D]
            set pin [sta::find_pin "[$inst getName]/D"]
            set late  [gray_arrival $pin max]
            set early [gray_arrival $pin min]
            if {$late eq "" || $early eq ""} { utl::error FLW 152 "no arrival at [$inst getName]/D" }
            lappend bits [list $d $late $early]
        }
        if {![llength $bits]} { utl::error FLW 153 "no first stage of $bus" }
        set spread [expr {[tcl::mathfunc::max {*}[lmap b $bits {lindex $b 1}]] - [tcl::mathfunc::min {*}[lmap b $bits {lindex $b 2}]]}]
        lappend result [list $bus $spread $bits]
    }
    return $result
}

proc gray_misses {limit} {
    set count 0
    foreach entry [gray_spreads] {
        lassign $entry bus spread bits
        if {$spread > $limit} {
            utl::info FLW 154 [format "Gray bus %s: spread %.3f ns at the slow corner" $bus $spread]
            incr count
        }
    }
    return $count
}

proc gray_balance {prefix limit step max_passes} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set added 0
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        set inserted 0
        foreach entry [gray_spreads] {
            lassign $entry bus spread bits
            if {$spread <= $limit} continue
            set top [tcl::mathfunc::max {*}[lmap b $bits {lindex $b 1}]]
            foreach bit $bits {
                lassign $bit d late early
                if {$top - $late <= $step} continue
                set name "[[$d getInst] getName]/D"
                set pin  [sta::find_pin $name]
                lassign [$d getAvgXY] ok px py
                insert_buffer -net [sta::Pin_net $pin] -load_pins $pin \
                    -buffer_cell sg13g2_dlygate4sd3_1 \
                    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                    -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
                utl::info FLW 155 [format "Gray bus %s, spread %.3f ns: delay cell %d at %s (early %.3f, largest late %.3f ns)" \
                    $bus $spread $added $name $early $top]
                incr added
                incr inserted
            }
        }
        if {!$inserted} break
    }
    set left [gray_misses $limit]
    utl::info FLW 156 "$added delay cells on Gray bus bits, $left buses over $limit ns at the slow corner"
    return $added
}
