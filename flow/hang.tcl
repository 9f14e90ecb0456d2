# ----------------------------------------------------------------------
# hang.tcl  Hang mux test inputs, SRAMs and latches on the trees
# ----------------------------------------------------------------------
# A late sink has its own delay below it: a clock mux's test input the mux and the tree of the BCLK or DSD_CLK
# registers, an SRAM none. Each is moved to the tree net whose arrival
# plus that delay comes nearest the mean arrival of the registers of its
# tree, among nets with room for one more load (fanout limit 8). Arrivals
# are late, rising, slow corner, from the loaded parasitics.

read_clock_helpers

proc hang_is_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Nets of the tree below net, through buffers only.
proc hang_tree_nets {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![hang_is_buffer $inst]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend nets $out
                lappend queue $out
            }
        }
    }
    return $nets
}

# Late rising arrival of clock at an odb iterm, in ns; empty if none.
proc hang_arrival {iterm clock} {
    set pin [sta::find_pin [hang_pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $times [list $clock slow rise]]} { return "" }
    expr {[dict get $times [list $clock slow rise]] * 1e9}
}

proc hang_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc hang_registers {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[hang_is_buffer $inst]} continue
            if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} { lappend found $iterm }
        }
    }
    return $found
}

proc hang_mean {iterms clock} {
    set times {}
    foreach iterm $iterms {
        set t [hang_arrival $iterm $clock]
        if {$t ne ""} { lappend times $t }
    }
    if {![llength $times]} { return "" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc hang_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Candidate nets of each root with their driver's arrival, and the mean
# register arrival of each root's tree.
proc hang_collect {clock_of} {
    set block [ord::get_db_block]
    set candidates {}
    set means {}
    dict for {root clock} $clock_of {
        set net [$block findNet $root]
        set nets [hang_tree_nets $net]
        if {$root eq "core_clk_tap"} {
            foreach trunk [$block getNets] {
                if {[string match clk_trunk_* [$trunk getName]]} { lappend nets $trunk }
            }
        }
        dict set means $root [hang_mean [hang_registers $nets] $clock]
        set list {}
        foreach candidate $nets {
            set driver ""
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} continue
            set t [hang_arrival $driver $clock]
            if {$t eq ""} continue
            lappend list [list $candidate $t]
        }
        dict set candidates $root $list
        utl::info FLW 60 [format "%s: %d tree nets, register mean %.3f ns" $clock [llength $list] [dict get $means $root]]
    }
    return [list $candidates $means]
}

# Delay from a clock mux's test input to the mean of its registers: the
# mux and the tree of its own clock, measured from its functional input.
proc hang_mux_delay {inst} {
    regexp {u_(bclk[0-3]|dsd)_mux} [$inst getName] -> which
    set own [expr {$which eq "dsd" ? "DSD_CLK" : "BCLK[string index $which end]"}]
    set below [hang_tree_nets [[$inst findITerm X] getNet]]
    expr {[hang_mean [hang_registers $below] $own] - [hang_arrival [$inst findITerm A0] $own]}
}

proc hang_late_sinks {late_sinks} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    # Clock of each root: the tap carries CORE_CLK, each mux output its own.
    set clock_of {}
    foreach entry $late_sinks {
        lassign $entry iterm root
        if {$root eq "core_clk_tap"} {
            dict set clock_of $root CORE_CLK
        } elseif {[regexp {u_bclk([0-3])_mux} $root -> n]} {
            dict set clock_of $root BCLK$n
        } else {
            dict set clock_of $root DSD_CLK
        }
    }
    lassign [hang_collect $clock_of] candidates means

    # A lockup latch goes beside the register that feeds it, the last of
    # the chain segment in its own clock domain, so that it hangs on that
    # domain's tree nearby. The search passes back through the buffers
    # that the repair put on long chain wires.
    foreach entry $late_sinks {
        lassign $entry iterm root
        set inst [$iterm getInst]
        if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} continue
        set feed [[$inst findITerm D] getNet]
        set register ""
        for {set depth 0} {$depth < 20 && $register eq ""} {incr depth} {
            set driver ""
            foreach other [$feed getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            if {[hang_is_buffer $driver]} {
                set feed [[$driver findITerm A] getNet]
            } else {
                set register $driver
            }
        }
        if {$register eq ""} {
            utl::error FLW 66 "no register feeds [$inst getName]"
        }
        lassign [$register getLocation] x y
        $inst setLocation $x [expr {$y + 3780}]
        $inst setPlacementStatus PLACED
        utl::info FLW 67 "[$inst getName] beside [$register getName]"
    }

    # Downstream delay of each late sink, measured where it hangs now
    set load_count {}
    set refine {}
    set hang_reach 250.0
    foreach entry $late_sinks {
        lassign $entry sink root
        set inst [$sink getInst]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            set delay [hang_mux_delay $inst]
        } else {
            set delay 0.0
        }
        lassign [hang_xy $sink] sx sy
        set name [hang_pin_name $sink]
        if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
            lappend refine [list $sink $root $inst $sx $sy $name]
        }
        set target [expr {[dict get $means $root] - $delay}]
        lassign [hang_choose [dict get $candidates $root] $sx $sy $target $load_count $name $sink] best best_t best_d
        # A lockup latch whose nearby leaves are full would hang a
        # millimetre away, and its clock pin's slew broke the limit at
        # that length. It shares a buffer with a register of the nearest
        # leaf instead.
        if {$best_d > $hang_reach && [string match sg13g2_dllrq* [[[$sink getInst] getMaster] getName]]} {
            lassign [hang_split [dict get $candidates $root] $sink $sx $sy] best best_t best_d
            $sink disconnect
            $sink connect $best
            utl::info FLW 64 [format "%-60s shares %s with a leaf register (%.0f um)" $name [$best getName] $best_d]
            continue
        }
        dict incr load_count [$best getName]
        $sink disconnect
        $sink connect $best
        utl::info FLW 62 [format "%-60s below %.3f target %.3f -> %s (driver %.3f ns, %.0f um)" \
            $name $delay $target [$best getName] $best_t $best_d]
    }

    # The muxes again, with the tree means and the delay below each
    # measured where everything now hangs.
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    lassign [hang_collect $clock_of] candidates means
    foreach entry $refine {
        lassign $entry sink root inst sx sy name
        set delay [hang_mux_delay $inst]
        set target [expr {[dict get $means $root] - $delay}]
        set current [$sink getNet]
        if {[dict exists $load_count [$current getName]]} {
            dict incr load_count [$current getName] -1
        }
        lassign [hang_choose [dict get $candidates $root] $sx $sy $target $load_count $name $sink] best best_t best_d
        dict incr load_count [$best getName]
        $sink disconnect
        $sink connect $best
        utl::info FLW 63 [format "%-60s below %.3f target %.3f -> %s (driver %.3f ns, %.0f um)" \
            $name $delay $target [$best getName] $best_t $best_d]
    }
}

proc hang_choose {candidates sx sy target load_count name {self ""}} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net t
        set loads 0
        set distance 1e9
        set own 0
        foreach other [$net getITerms] {
            if {$self ne "" && [$other isOutputSignal] && [$other getInst] eq [$self getInst]} { set own 1 }
            if {$other eq $self} continue
            if {![$other isOutputSignal]} { incr loads }
            lassign [hang_xy $other] ox oy
            set distance [expr {min($distance, abs($ox - $sx) + abs($oy - $sy))}]
        }
        if {[dict exists $load_count [$net getName]]} {
            incr loads [dict get $load_count [$net getName]]
        }
        # A driver never hangs on its own output
        if {$own || $loads >= 8} continue
        # About 0.6 ns a millimetre of added wire, and a penalty on length
        set cost [expr {abs($t + 0.0006 * $distance - $target) + 0.0005 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $t $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 61 "no tree net can take $name"
    }
    return $best
}

# A buffer beside the sink, driven from the leaf net nearest to it in
# place of that leaf's nearest register, which moves below the buffer
# with the sink. The leaf keeps its load count. Returns the buffer's
# net, its driver's arrival (empty) and the leaf's distance.
proc hang_split {candidates sink sx sy} {
    set block [ord::get_db_block]
    set leaf ""
    set register ""
    set best 1e9
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        foreach iterm [hang_registers [list $net]] {
            lassign [hang_xy $iterm] x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance < $best} {
                set best $distance
                set leaf $net
                set register $iterm
            }
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 65 "no leaf register near [hang_pin_name $sink]"
    }
    set name [[$sink getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_hang_$name]
    $buffer setLocation [expr {round($sx * 1000)}] [expr {round($sy * 1000)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block clk_hang_${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    $register disconnect
    $register connect $out
    [$buffer findITerm A] connect $leaf
    list $out "" $best
}
