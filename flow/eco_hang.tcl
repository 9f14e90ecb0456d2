# ----------------------------------------------------------------------
# eco_hang.tcl  Clock muxes' test inputs hung again on the extraction
# ----------------------------------------------------------------------
# Sourced by eco.tcl in the hang round, inside the incremental route,
# with the routed extraction loaded and the shift constraints read. In
# shift, SCAN_CLK reaches the registers of each port and of the DSD side
# through the test input of its clock mux, which the tree stage hung at
# an estimated arrival. In run D2 the routed SCAN_CLK arrivals of two
# ports' registers came 0.17 and 0.19 ns after the mean of the others and
# one port's 0.10 ns before it, 0.642 ns of skew against 0.6. Each test
# input moves to the tree net whose extracted arrival, plus the delay from
# the test input to the mean of its own registers, comes nearest the mean
# of every register outside the muxes' trees. Only nets driven by a
# buf_8 or buf_16 with room under the fanout limit take a test input, so
# that its wire loads no small leaf (finding T2 of the design review); a
# wire adds 0.15 ps an um (the routed layers' 0.5 ohm/um and 0.17 fF/um
# behind such a driver) and the nearer of two equal nets wins. The wires
# of the nets that change are removed, so that the incremental route
# takes them.

set eco_hang_per_um  0.00015
set eco_hang_reach   600.0

proc eco_choose {candidates a1 target} {
    lassign [hang_xy $a1] sx sy
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net t
        set driver ""
        set loads 0
        set distance 1e9
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst]; continue }
            if {$other eq $a1} continue
            incr loads
            lassign [hang_xy $other] ox oy
            set distance [expr {min($distance, abs($ox - $sx) + abs($oy - $sy))}]
        }
        if {$driver eq "" || $loads >= 8 || $distance > $::eco_hang_reach} continue
        if {![regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]} continue
        set cost [expr {abs($t + $::eco_hang_per_um * $distance - $target) + 0.00002 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $t $distance]
        }
    }
    if {$best eq ""} { utl::error FLW 145 "no tree net can take [hang_pin_name $a1]" }
    return $best
}

source flow/hang.tcl
source flow/tree_size.tcl

proc eco_pin_arrival {pin clock} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $times [list $clock slow rise]]} { return "" }
    expr {[dict get $times [list $clock slow rise]] * 1e9}
}

proc eco_rehang_muxes {clock} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    # Registers behind each mux, and the mean of all the others
    set behind [dict create]
    set muxes {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} continue
        if {![string match u_core.u_*_mux.u_mux [$inst getName]]} continue
        set registers [hang_registers [hang_tree_nets [[$inst findITerm X] getNet]]]
        foreach iterm $registers { dict set behind [hang_pin_name $iterm] 1 }
        lappend muxes [list $inst $registers]
    }
    if {[llength $muxes] != 5} { utl::error FLW 140 "expected 5 clock muxes, found [llength $muxes]" }
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [sta::get_full_name $pin]
        if {[dict exists $behind $name]} continue
        set t [eco_pin_arrival $pin $clock]
        if {$t ne ""} { lappend times $t }
    }
    if {![llength $times]} { utl::error FLW 141 "no $clock arrival at the registers" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [hang_collect [dict create core_clk_tap $clock]] candidates means
    set candidates [dict get $candidates core_clk_tap]
    set moved 0
    foreach entry $muxes {
        lassign $entry inst registers
        set a1 [$inst findITerm A1]
        set pin_name [hang_pin_name $a1]
        set own [hang_mean $registers $clock]
        set at [hang_arrival $a1 $clock]
        if {$own eq "" || $at eq ""} { utl::error FLW 142 "no $clock arrival behind $pin_name" }
        set target [expr {$at - ($own - $mean)}]
        set old [$a1 getNet]
        lassign [eco_choose $candidates $a1 $target] best best_t best_d
        utl::info FLW 143 [format "%-36s registers %.3f ns against %.3f ns; pin %.3f, target %.3f -> %s (driver %.3f ns, %.0f um)" \
            $pin_name $own $mean $at $target [$best getName] $best_t $best_d]
        if {$best eq $old} continue
        $a1 disconnect
        $a1 connect $best
        foreach net [list $old $best] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        incr moved
    }
    utl::info FLW 144 "$moved clock mux test inputs hung again"
    return $moved
}

# ======================================================================
# Leaves over the clock-pin slew on the extraction
# ======================================================================
# The tree stage sizes the leaves on estimated wires. In run D3 two
# DSD_CLK leaves (buf_4, 260 and 326 um of pin span, 160 fF) gave four
# registers 0.27 ns of clock-pin slew at the slow corner on the
# extraction and 184 ps at the typical one, over sign-off's 150 ps. Here
# every leaf under a branch net with a register clock pin over max_slew at
# the slow corner goes one size up, all of that branch's leaves alike, and the
# wires of their nets are removed for the incremental route. A resized
# leaf is unlocked, so that legalization moves it alone.
proc eco_raise_leaves {cells max_slew} {
    set db [ord::get_db]
    set scene [sta::find_scene slow]
    sta::worst_slack_cmd max
    set raised 0
    dict for {branch insts} [size_leaf_groups] {
        # Register and latch clock pins only: an SRAM's clock pin is held
        # to its own Liberty limit by the slew check, and a stronger leaf
        # before an SRAM moves it early in shift (run D4's first round:
        # SCAN_CLK 0.593 to 0.638 ns).
        set worst 0.0
        foreach inst $insts {
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
                if {[size_is_through $iterm]} continue
                set worst [expr {max($worst, [size_pin_slew $iterm $scene])}]
            }
        }
        if {$worst <= $max_slew} continue
        set index [lsearch -exact $cells [[[lindex $insts 0] getMaster] getName]]
        if {$index < 0 || $index == [llength $cells] - 1} {
            utl::warn FLW 146 [format "leaves under %s reach %.3f ns of slew and have no larger cell" [$branch getName] $worst]
            continue
        }
        set cell [lindex $cells [expr {$index + 1}]]
        foreach inst $insts {
            $inst swapMaster [$db findMaster $cell]
            $inst setPlacementStatus PLACED
            foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
        }
        utl::info FLW 147 [format "leaves under %s: %.3f ns of clock-pin slew, %d raised to %s" \
            [$branch getName] $worst [llength $insts] $cell]
        incr raised
    }
    utl::info FLW 148 "$raised branch nets' leaves raised for clock-pin slew"
    return $raised
}

# ======================================================================
# Gate delay buffers on the extraction
# ======================================================================
# The tree stage puts a chain of delay buffers (clk_delay_*) before a
# clock gate whose registers arrive early on placement estimates. In run
# R15 the routed registers of the output buffer words came late behind
# them: words 9 and 11 at 3.43 and 3.46 ns against 3.02 ns for all CORE_CLK
# registers, one leaf of word 4 at 3.479 ns, and the own clock check read
# 0.676 ns of CORE_CLK skew against 0.6 ns. With their delay buffers
# removed (trial D14) the skew was 0.626 ns, now between ungated leaves at
# 3.43 ns and the registers of gates that came early on the extraction:
# 213 leaves under 2.93 ns, all but a few below the scheduler's stage
# gates, the engines' bank gates and the tracker and interpolator gates.
# Here each gate is held to the mean of the registers outside the clock
# muxes' trees (the CORE_CLK registers, which SCAN_CLK reaches the same way
# in shift), with the tree stage's rule on the extraction: a gate whose
# registers' mean lies more than margin after it loses the last buffer of
# its chain for every step of the difference, as many as the chain has,
# and one that lies more than margin before it gets a sg13g2_buf_1 for
# every step, at most max_added in all. A gate's clock pin joins the
# removed buffer's input net or the new buffer's output net, and the
# wires of the nets that change are removed for the incremental route.
proc eco_balance_gate_delays {clock margin step max_added} {
    set block [ord::get_db_block]
    set delay_cell [[ord::get_db] findMaster sg13g2_buf_1]
    sta::worst_slack_cmd max
    set behind [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} continue
        if {![string match u_core.u_*_mux.u_mux [$inst getName]]} continue
        foreach iterm [hang_registers [hang_tree_nets [[$inst findITerm X] getNet]]] {
            dict set behind [hang_pin_name $iterm] 1
        }
    }
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[dict exists $behind [sta::get_full_name $pin]]} continue
        set t [eco_pin_arrival $pin $clock]
        if {$t ne ""} { lappend times $t }
    }
    if {![llength $times]} { utl::error FLW 149 "no $clock arrival at the registers" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set own [hang_mean [hang_registers [hang_tree_nets [[$inst findITerm GCLK] getNet]]] $clock]
        if {$own ne ""} { lappend gates [list $inst $own] }
    }
    set removed 0
    set added 0
    foreach entry $gates {
        lassign $entry inst own
        set pin [$inst findITerm CLK]
        if {$own - $mean > $margin} {
            set count [expr {int(ceil(($own - $mean - $margin) / $step))}]
            set taken 0
            while {$taken < $count} {
                set out [$pin getNet]
                set driver ""
                set loads 0
                foreach iterm [$out getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
                }
                if {$driver eq "" || $loads != 1 || ![string match clk_delay_* [$driver getName]]} break
                set in [[$driver findITerm A] getNet]
                $pin disconnect
                $pin connect $in
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $out
                if {[$in getWire] ne "NULL"} { odb::dbWire_destroy [$in getWire] }
                incr taken
            }
            utl::info FLW 150 [format "%-50s registers %.3f ns against %.3f ns: %d of %d delay buffers removed" \
                [$inst getName] $own $mean $taken $count]
            incr removed $taken
        } elseif {$mean - $own > $margin} {
            set count [expr {min($max_added, int(ceil(($mean - $own - $margin) / $step)))}]
            set old [$pin getNet]
            if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
            lassign [$inst getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                set name clk_eco_delay_${added}
                set buffer [odb::dbInst_create $block $delay_cell $name]
                $buffer setLocation $x [expr {$y + 3780 * ($k + 1)}]
                $buffer setPlacementStatus PLACED
                set out [odb::dbNet_create $block ${name}_net]
                $out setSigType CLOCK
                [$buffer findITerm A] connect [$pin getNet]
                [$buffer findITerm X] connect $out
                $pin disconnect
                $pin connect $out
                incr added
            }
            utl::info FLW 157 [format "%-50s registers %.3f ns against %.3f ns: %d delay buffers added" \
                [$inst getName] $own $mean $count]
        }
    }
    utl::info FLW 151 "$removed gate delay buffers removed, $added added"
    return [expr {$removed + $added}]
}

# ======================================================================
# Late leaves on the extraction
# ======================================================================
# Above the gates, the latest registers of trial D14 were those of ungated
# leaves south of the core's centre, 3.26 to 3.43 ns against a CORE_CLK
# mean of 3.01 ns, behind branches that the tree stage had timed on
# placement estimates. With the earliest SRAM clock pin at 2.746 ns in
# shift, they set 0.682 ns of SCAN_CLK skew against 0.6. Each leaf whose
# registers' mean lies more than margin after the mean of the registers
# outside the clock muxes' trees moves, like a mux's test input, to the
# tree net above the gates whose arrival plus the leaf's own delay comes
# nearest that mean (eco_choose: a buf_8 or buf_16 driver with room under
# the fanout limit, within reach). A net takes one moved leaf at most, so
# that its own arrival, read before the moves, still holds: in a first
# form of trial D15 six of fourteen leaves went to one net. The wires of
# the nets that change are removed for the incremental route.
proc eco_rehang_late_leaves {clock margin} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set behind [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} continue
        if {![string match u_core.u_*_mux.u_mux [$inst getName]]} continue
        foreach iterm [hang_registers [hang_tree_nets [[$inst findITerm X] getNet]]] {
            dict set behind [hang_pin_name $iterm] 1
        }
    }
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[dict exists $behind [sta::get_full_name $pin]]} continue
        set t [eco_pin_arrival $pin $clock]
        if {$t ne ""} { lappend times $t }
    }
    if {![llength $times]} { utl::error FLW 149 "no $clock arrival at the registers" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [hang_collect [dict create core_clk_tap $clock]] candidates means
    set candidates [dict get $candidates core_clk_tap]
    # Leaves above the gates: buffers on the core_clk_tap tree that drive
    # registers
    set leaves {}
    foreach entry $candidates {
        set net [lindex $entry 0]
        set regs [hang_registers [list $net]]
        if {![llength $regs]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![hang_is_buffer $driver]} continue
        set own [hang_mean $regs $clock]
        if {$own eq "" || $own - $mean <= $margin} continue
        lappend leaves [list $driver $own]
    }
    set moved 0
    set taken [dict create]
    foreach entry $leaves {
        lassign $entry leaf own
        set a [$leaf findITerm A]
        set at [hang_arrival $a $clock]
        if {$at eq ""} continue
        set target [expr {$at - ($own - $mean)}]
        set old [$a getNet]
        set own_out [[$leaf findITerm X] getNet]
        set others [lmap c $candidates {
            set net [lindex $c 0]
            expr {$net eq $own_out || [dict exists $taken [$net getName]] ? [continue] : $c}
        }]
        if {[catch {eco_choose $others $a $target} choice]} {
            utl::info FLW 158 [format "%-40s registers %.3f ns against %.3f ns: no net can take it" [$leaf getName] $own $mean]
            continue
        }
        lassign $choice best best_t best_d
        utl::info FLW 158 [format "%-40s registers %.3f ns against %.3f ns; pin %.3f, target %.3f -> %s (driver %.3f ns, %.0f um)" \
            [$leaf getName] $own $mean $at $target [$best getName] $best_t $best_d]
        if {$best eq $old} continue
        $a disconnect
        $a connect $best
        foreach net [list $old $best] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        dict set taken [$best getName] 1
        incr moved
    }
    utl::info FLW 159 "$moved late leaves hung again"
    return $moved
}
