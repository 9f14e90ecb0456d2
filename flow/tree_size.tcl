# ----------------------------------------------------------------------
# tree_size.tcl  Clock gates lifted, leaves sized, early branches delayed
# ----------------------------------------------------------------------
# Sourced by cts.tcl once the trees are built and the late sinks hung.
# Needs hang.tcl (arrival helpers) and the constraints read with the
# clocks propagated.

proc size_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A load that the tree passes through: a buffer's input, a clock gate's
# clock pin or a clock mux's functional input.
proc size_is_through {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    expr {[regexp {^sg13g2_(buf|inv)_} $cell] ||
          ([string match sg13g2_slgcp* $cell] && $pin eq "CLK") ||
          ([string match sg13g2_mux2* $cell] && $pin eq "A0")}
}

proc size_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

# ======================================================================
# Clock gates off the leaves
# ======================================================================
# The tree builder clusters a clock gate's clock pin with registers
# under a leaf buffer, so each gated group pays a leaf stage more than
# the free-running registers before its own tree even starts. A gate on
# a leaf moves to the net that drives the leaf (the branch net) where
# that net has room under the fanout limit; a leaf left with no load is
# removed.
proc size_lift_gates {} {
    set block [ord::get_db_block]
    set lifted 0
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set clk [$inst findITerm CLK]
        set leaf_net [$clk getNet]
        set driver [size_driver $leaf_net]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]] ||
            [string match u_clk_trunk_* [$leaf getName]] || [string match clk_delay_* [$leaf getName]]} continue
        set branch [[$leaf findITerm A] getNet]
        if {[size_loads $branch] >= 8 && [size_loads $leaf_net] > 1} continue
        $clk disconnect
        $clk connect $branch
        incr lifted
        if {[size_loads $leaf_net] == 0} {
            [$leaf findITerm A] disconnect
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
            incr removed
        }
    }
    utl::info FLW 80 "$lifted clock gates lifted off their leaves, $removed empty leaves removed"
}

# ======================================================================
# Leaf cells
# ======================================================================
# Every buffer that drives a register, latch, SRAM or mux test input is
# a leaf. The leaves under one branch net get one cell, the smallest of
# cells whose worst clock-pin slew over all of them stays within
# max_slew at the slow corner, so that leaves under a branch keep equal
# delays (a small leaf beside a large one spreads the branch).
proc size_leaf_groups {} {
    set groups [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [size_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        if {[string match u_clk_trunk_* [$inst getName]]} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![size_is_through $iterm]} { incr sinks }
        }
        if {!$sinks} continue
        dict lappend groups [[$inst findITerm A] getNet] $inst
    }
    return $groups
}

proc size_pin_slew {iterm scene} {
    set pin [sta::find_pin [hang_pin_name $iterm]]
    set worst 0.0
    foreach rf {rise fall} {
        set value [string trim [[lindex [$pin vertices] 0] slew_scenes_string $rf [list $scene] max 0 6]]
        if {![string is double -strict $value]} {
            utl::error FLW 81 "no slew at [hang_pin_name $iterm]: $value"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc size_leaf_slew {inst scene} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [size_pin_slew $iterm $scene])}]
    }
    return $worst
}

proc size_leaves {cells max_slew} {
    set db [ord::get_db]
    set scene [sta::find_scene slow]
    set groups [size_leaf_groups]
    foreach branch [dict keys $groups] {
        foreach inst [dict get $groups $branch] { $inst swapMaster [$db findMaster [lindex $cells 0]] }
        dict set level $branch 0
    }
    for {set pass 0} {$pass < [llength $cells]} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set raised 0
        dict for {branch insts} $groups {
            set index [dict get $level $branch]
            if {$index == [llength $cells] - 1} continue
            set worst 0.0
            foreach inst $insts { set worst [expr {max($worst, [size_leaf_slew $inst $scene])}] }
            if {$worst <= $max_slew} continue
            incr index
            dict set level $branch $index
            foreach inst $insts { $inst swapMaster [$db findMaster [lindex $cells $index]] }
            incr raised
        }
        utl::info FLW 82 "leaf sizing pass $pass: $raised branch nets raised a size"
        if {!$raised} break
    }
    set count [dict create]
    dict for {branch insts} $groups {
        dict incr count [lindex $cells [dict get $level $branch]] [llength $insts]
    }
    dict for {cell n} $count { utl::info FLW 83 "leaves on $cell: $n" }
    utl::info FLW 84 "[dict size $groups] branch nets, one leaf cell each"
}


# Mean register arrival of each clock over all clock nets, and the clock
# and mean of a set of leaf nets (empty when they reach no register).
set ::size_clocks {CORE_CLK BCLK0 BCLK1 BCLK2 BCLK3 DSD_CLK}
proc size_clock_means {} {
    set all_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend all_nets $net }
    }
    set registers [hang_registers $all_nets]
    set means {}
    foreach clock $::size_clocks {
        set mean [hang_mean $registers $clock]
        if {$mean ne ""} { dict set means $clock $mean }
    }
    return $means
}
proc size_group_mean {leaf_nets means} {
    set registers [hang_registers $leaf_nets]
    foreach clock [dict keys $means] {
        set mean [hang_mean $registers $clock]
        if {$mean ne ""} { return [list $clock $mean] }
    }
    return {}
}

# ======================================================================
# Early branches
# ======================================================================
# The tree builder balances levels, not delays. A branch net whose leaf
# registers arrive on average more than margin before the mean of all
# registers of their clock gets delay buffers in front of its driver, one for
# every step of the difference, max_count at most. Clock gates are
# handled the same way afterwards, in cts.tcl.
proc size_delay_branches {margin step max_count} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [size_clock_means]
    set delay_cell [$db findMaster sg13g2_buf_1]
    set delayed 0
    set added 0
    dict for {branch insts} [size_leaf_groups] {
        set leaf_nets [lmap inst $insts {[$inst findITerm X] getNet}]
        set found [size_group_mean $leaf_nets $means]
        if {![llength $found]} continue
        lassign $found clock mean
        set core_mean [dict get $means $clock]
        if {$core_mean - $mean <= $margin} continue
        set driver [size_driver $branch]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$driver_inst getMaster] getName]] ||
            [string match u_clk_trunk_* [$driver_inst getName]]} continue
        set count [expr {min($max_count, int(ceil(($core_mean - $mean - $margin) / $step)))}]
        set pin [$driver_inst findITerm A]
        lassign [$driver_inst getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
            set buffer [odb::dbInst_create $block $delay_cell clk_bdelay_${delayed}_$k]
            $buffer setLocation $x [expr {$y + 3780 * ($k + 1)}]
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block clk_bdelay_${delayed}_${k}_net]
            $out setSigType CLOCK
            [$buffer findITerm A] connect [$pin getNet]
            [$buffer findITerm X] connect $out
            $pin disconnect
            $pin connect $out
            incr added
        }
        utl::info FLW 85 [format "%-50s %-8s leaves %.3f ns against %.3f ns: %d delay buffers" \
            [$driver_inst getName] $clock $mean $core_mean $count]
        incr delayed
    }
    utl::info FLW 86 "$delayed early branch nets delayed by $added buffers"
}

# ======================================================================
# Branch cells
# ======================================================================
# A branch buffer drives other tree cells (buffers, clock gates, mux
# inputs), not registers. Each gets the smallest of cells whose output
# slew, and the slew at every pin it drives, stays within max_slew at
# the slow corner. With from_smallest 0 only the branch buffers over the
# limit are raised, and the rest keep the tree builder's cell.
proc size_branch_buffers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [size_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        if {[regexp {^(u_clk_trunk_|clk_delay_|clk_bdelay_)} [$inst getName]]} continue
        set leaf 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {![size_is_through $iterm]} { set leaf 1 }
        }
        if {$leaf || !$loads} continue
        lappend found $inst
    }
    return $found
}

proc size_branches {cells max_slew from_smallest} {
    set db [ord::get_db]
    set scene [sta::find_scene slow]
    set branches [size_branch_buffers]
    foreach inst $branches {
        set index [lsearch -exact $cells [[$inst getMaster] getName]]
        if {$from_smallest || $index < 0} {
            set index 0
            $inst swapMaster [$db findMaster [lindex $cells 0]]
        }
        dict set level [$inst getName] $index
    }
    for {set pass 0} {$pass < [llength $cells]} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set raised 0
        foreach inst $branches {
            set index [dict get $level [$inst getName]]
            if {$index == [llength $cells] - 1} continue
            if {[size_leaf_slew $inst $scene] <= $max_slew} continue
            incr index
            dict set level [$inst getName] $index
            $inst swapMaster [$db findMaster [lindex $cells $index]]
            incr raised
        }
        utl::info FLW 87 "branch sizing pass $pass: $raised branch buffers raised a size"
        if {!$raised} break
    }
    set count [dict create]
    foreach inst $branches { dict incr count [[$inst getMaster] getName] }
    dict for {cell n} $count { utl::info FLW 88 "branch buffers on $cell: $n" }
}

# ======================================================================
# Late branches
# ======================================================================
# A branch net whose leaf registers arrive on average more than margin
# after the mean of all registers of their clock gets its leaves one size up,
# all of them, so that the leaves under it stay equal.
proc size_raise_late {cells margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [size_clock_means]
    set raised 0
    dict for {branch insts} [size_leaf_groups] {
        set leaf_nets [lmap inst $insts {[$inst findITerm X] getNet}]
        set found [size_group_mean $leaf_nets $means]
        if {![llength $found]} continue
        lassign $found clock mean
        if {$mean - [dict get $means $clock] <= $margin} continue
        set index [lsearch -exact $cells [[[lindex $insts 0] getMaster] getName]]
        if {$index < 0 || $index == [llength $cells] - 1} continue
        foreach inst $insts { $inst swapMaster [$db findMaster [lindex $cells [expr {$index + 1}]]] }
        incr raised
    }
    utl::info FLW 89 [format "%d late branch nets (over %.3f ns after their clock's mean) raised a leaf size" \
        $raised $margin]
}
