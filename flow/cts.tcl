# ----------------------------------------------------------------------
# cts.tcl  CORE_CLK trunk, clock trees, port budgets and repair
# ----------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/place.odb
read_constraints func
read_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use

# Clock wires of the tree stage. The platform's clock wire value, 2.49
# ohm/um, is about five times the routed layers' (0.103 ohm/sq at the
# 0.2 um minimum width of Metal2 to Metal5). With buf_4 and buf_8 driving
# long branch nets it made far gated trees look 0.2 to 0.5 ns later than
# they routed: on run D1's routed layout, the estimate with it spread the
# CORE_CLK registers' arrivals by 0.389 ns against the extraction's 0.530
# (per-register difference 0.072 ns standard deviation). 0.5 ohm/um and
# 0.17 fF/um, the routed layers' own values, read 0.505 ns (0.039 ns).
set tree_clock_rc {0.5E-03 1.7E-04}
dict for {corner scale} $corner_scale {
    set_wire_rc -corner $corner -clock -resistance [lindex $tree_clock_rc 0] \
        -capacitance [expr {[lindex $tree_clock_rc 1] * $scale}]
}
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu   $::dbu

proc um {value} { expr {$value / double($::dbu)} }

# ======================================================================
# Clock nets
# ======================================================================
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_net {inst_pattern pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $inst_pattern [$inst getName]]} {
            lappend found [[$inst findITerm $pin] getNet]
        }
    }
    return $found
}

set pad_net   [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
# Every clock gate is found by its cell, so the gated register groups can
# change without this script. The engine banks alone have 16.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gate_nets [[$inst findITerm GCLK] getNet]
    }
}
set engine_gates [llength [output_net {u_core.u_engine*.u_gate.u_cell} GCLK]]
set mux_nets [output_net {u_core.u_*_mux.u_mux} X]
if {$engine_gates != 16 || [llength $mux_nets] != 5} {
    utl::error FLW 50 "expected 16 engine clock gates and 5 clock muxes, found $engine_gates and [llength $mux_nets]"
}
utl::info FLW 57 "[llength $gate_nets] clock gates"


# ======================================================================
# CORE_CLK trunk
# ======================================================================
# The trunk runs from the core_clk pad at the southwest corner north up
# the west corridor and then east to the centroid of the core_clk sinks
# (registers, SRAM clock pins, clock gates and the test inputs of the
# clock muxes), with one sg13g2_buf_16 every trunk_pitch. The tree is
# built below its last buffer.
set trunk_cell  sg13g2_buf_16
set trunk_pitch 500.0

set sum_x 0.0
set sum_y 0.0
set sinks [$pad_net getITerms]
set count 0
foreach iterm $sinks {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
set centroid_x [expr {$sum_x / $count / $dbu}]
set centroid_y [expr {$sum_y / $count / $dbu}]
lassign [[driver_iterm $pad_net] getAvgXY] ok pad_x pad_y
set pad_x [expr {$pad_x / double($dbu)}]
set pad_y [expr {$pad_y / double($dbu)}]
set core [$block getCoreArea]
set trunk_x [expr {[um [$core xMin]] + 35.0}]
set start_y [expr {[um [$core yMin]] + 5.0}]
utl::info FLW 51 [format "core_clk: %d sinks, centroid (%.1f, %.1f), pad pin (%.1f, %.1f)" \
    $count $centroid_x $centroid_y $pad_x $pad_y]

# Points along the L: up the corridor, then east.
set leg_up   [expr {$centroid_y - $start_y}]
set leg_east [expr {$centroid_x - $trunk_x}]
set length   [expr {$leg_up + $leg_east}]
set stages   [expr {int(ceil($length / $trunk_pitch))}]
set points {}
for {set k 1} {$k <= $stages} {incr k} {
    set d [expr {min($length, $k * $trunk_pitch)}]
    if {$d <= $leg_up} {
        lappend points [list $trunk_x [expr {$start_y + $d}]]
    } else {
        lappend points [list [expr {$trunk_x + $d - $leg_up}] $centroid_y]
    }
}

# Every sink moves to the tap net that the last trunk buffer drives.
set tap_net [odb::dbNet_create $block core_clk_tap]
$tap_net setSigType CLOCK
foreach iterm $sinks {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $tap_net
}
set tap_net_name core_clk_tap

set master [[ord::get_db] findMaster $trunk_cell]
set in_net $pad_net
set trunk_nets [list $pad_net]
set k 0
foreach point $points {
    set inst [odb::dbInst_create $block $master u_clk_trunk_$k]
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in_net
    if {$k == [llength $points] - 1} {
        set out_net $tap_net
    } else {
        set out_net [odb::dbNet_create $block clk_trunk_$k]
        $out_net setSigType CLOCK
        lappend trunk_nets $out_net
    }
    [$inst findITerm X] connect $out_net
    set in_net $out_net
    incr k
}
global_connect
utl::info FLW 52 [format "core_clk trunk: %d x %s over %.0f um" $stages $trunk_cell $length]

# The trunk is legalized now and held, so the tree builds from its end.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match u_clk_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Double width and double spacing on every trunk net.
create_ndr -name CLK_TRUNK \
    -width   {Metal1:Metal5 *2} \
    -spacing {Metal1:Metal5 *2}
foreach net $trunk_nets {
    assign_ndr -ndr CLK_TRUNK -net [$net getName]
}

# ======================================================================
# Late sinks
# ======================================================================
# The test inputs of the clock muxes, lockup latches and the SRAM clock
# pins are left out of the trees: the tree builder would hang them on a
# leaf like a register, and every register behind a mux would then be
# late by the mux and its own tree, while an SRAM would get a shallow
# tree of its own. They are hung on the tree after it is built, each at
# the point whose arrival makes its registers meet the rest. The lockup
# latches on the roots go the same way: the builder leaves a latch on its
# root net, ahead of the registers by the whole tree.
#
# The clock gates stay in the tree, which balances the levels below them
# against the free-running branches. Hung by hand as in release 1.0.1,
# the 57 gates of run G1 spread the CORE_CLK arrivals over 1.0 ns.
set late_sinks {}
foreach root [concat [list $tap_net] $mux_nets] {
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] ||
            [string match sg13g2_mux2* [$master getName]] || [string match sg13g2_dllrq* [$master getName]]} {
            lappend late_sinks [list $iterm [$root getName]]
            $iterm disconnect
        }
    }
}
# A lockup latch on a gated clock joins the free-running tree: left in a
# bank's tree, one at the far end of its chain stretched that tree by
# 0.5 ns, and the bank's gate then needed a trunk net of its own.
foreach gate_net $gate_nets {
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_dllrq* [[[$iterm getInst] getMaster] getName]]} {
            lappend late_sinks [list $iterm $tap_net_name]
            $iterm disconnect
        }
    }
}
utl::info FLW 53 "[llength $late_sinks] late sinks held out of the trees"

# ======================================================================
# Trees
# ======================================================================
# Liberty's fanout limit of 8 binds the tree: leaves of 8 sinks at most.
# The builder gives every level buf_16 and every leaf buf_4, and no dummy
# loads (release 1.1 had 391, 1.44 mW): the cells are sized afterwards,
# by load, in tree_size.tcl, and the skew is balanced there.
#
# Clock-pin slew that a leaf's cell must hold at the slow corner, about
# 125 ps at the typical one against the sign-off limit of 150 ps.
set leaf_max_slew 0.190
# Output slew that a branch buffer's cell must hold at the slow corner.
# Every branch buffer starts at the smallest cell (branch_from_smallest).
set branch_max_slew 0.120
set branch_from_smallest 1
# A branch whose registers arrive more than late_margin after the mean
# of all CORE_CLK registers gets its leaves a size up.
set late_margin 0.15
# An early branch is delayed by one buffer for every branch_step that its
# registers' mean arrival lies over branch_margin before the mean of all.
set branch_margin 0.10
set branch_step   0.10
set tree_nets [concat [list $tap_net_name] \
    [lmap net $gate_nets {$net getName}] [lmap net $mux_nets {$net getName}]]
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_4 \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 80 \
    -distance_between_buffers 250 \
    -apply_ndr none \
    -balance_levels \
    -repair_clock_nets

# ======================================================================
# Leaves over two clusters
# ======================================================================
# The builder gave some leaf buffers registers from two or three places
# far apart. On ee9d991's placement 60 leaves below the clock gates
# reached registers over 200 um away (engine 1's banks up to 507 um, the
# scheduler's stage gates 350 um with six registers in two groups 250 um
# apart), and in run D7 leaves of this kind gave 14 clock pins of engine 0
# up to 207 ps of slew at the typical corner after routing (limit 150 ps),
# which a larger leaf cell could not mend. The DSD_CLK tree had the same
# fault: 40 of its 54 registers lay over 200 um from their leaf and each
# got a buffer of its own below it, one level deeper than the rest (run
# D7: DSD_CLK skew 0.520 ns against 0.5). The registers of a leaf that
# reaches over part_reach are cut into groups at the widest gap along the
# longer side until each group spans at most part_span um (width plus
# height). The first group keeps the leaf, each other group gets a copy of
# it, and each buffer stands at the centre of its group, driven from the
# leaf's own input, so that every register keeps its depth in the tree. A
# branch net driven over the fanout limit is split below, as any other.
set part_reach 150.0
set part_span  200.0
proc part_groups {points span} {
    # points: {iterm x y} in um; returns a list of groups
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$w + $h <= $span || [llength $points] < 2} { return [list $points] }
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set gap -1.0
    set cut 1
    for {set k 1} {$k < [llength $sorted]} {incr k} {
        set d [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
        if {$d > $gap} { set gap $d; set cut $k }
    }
    concat [part_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
           [part_groups [lrange $sorted $cut end] $span]
}
set parts 0
set parted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match clkbuf_* [$leaf getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    set points {}
    set reach 0.0
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^sg13g2_s?dfrbp} [[[$iterm getInst] getMaster] getName]]} { incr other; continue }
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm [um $x] [um $y]]
        set reach [expr {max($reach, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
    }
    if {$other || $reach <= $part_reach} continue
    set groups [part_groups $points $part_span]
    set input [[$leaf findITerm A] getNet]
    set k 0
    foreach group $groups {
        set xs [lmap p $group {lindex $p 1}]
        set ys [lmap p $group {lindex $p 2}]
        set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
        set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
        if {$k == 0} {
            set buffer $leaf
        } else {
            set buffer [odb::dbInst_create $block [$leaf getMaster] clk_part_$parts]
            set out [odb::dbNet_create $block clk_part_${parts}_net]
            $out setSigType CLOCK
            [$buffer findITerm X] connect $out
            [$buffer findITerm A] connect $input
            foreach p $group {
                [lindex $p 0] disconnect
                [lindex $p 0] connect $out
            }
            incr parts
        }
        $buffer setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr k
    }
    utl::info FLW 68 [format "%-64s reach %.0f um: %d registers in %d groups" \
        [$net getName] $reach [llength $points] [llength $groups]]
    incr parted
}
utl::info FLW 69 "$parted leaves over two clusters cut, $parts leaf copies added"

# ======================================================================
# Fanout over the limit
# ======================================================================
# In run G1 the tree builder gave the root buffer of each tracker
# divider's tree 16 loads, twice the Liberty limit. Such a net is split
# by position into as many parts as eight loads need, each behind a copy
# of its driver. Split into two halves only, as up to 85894f1, a net of
# 18 loads (a branch net that the cut leaves above had grown) left two
# copies with nine loads each in run R13 (sign-off SO22: fanout 9 against
# 8 at clk_split_32 and clk_split_33).
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    set count [llength $loads]
    set pieces [expr {($count + 7) / 8}]
    set parts {}
    for {set k 0} {$k < $pieces} {incr k} {
        lappend parts [lrange $loads [expr {$k * $count / $pieces}] [expr {($k + 1) * $count / $pieces - 1}]]
    }
    foreach part $parts {
        set sx 0
        set sy 0
        foreach load $part {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        set buffer [odb::dbInst_create $block $master clk_split_$splits]
        $buffer setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_split_${splits}_net]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        foreach load $part {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $out
        }
        [$buffer findITerm A] connect $net
        incr splits
    }
    utl::info FLW 58 "[$net getName]: $count loads split behind $pieces buffers"
}
utl::info FLW 59 "$splits split buffers"

# ======================================================================
# Stray sinks
# ======================================================================
# The tree builder left a few registers on branch nets among the leaf
# buffers. In run R2 u_eb0.read_sample[9] hung 266 um from its branch
# driver, whose load of five leaf buffers gave that clock pin 160 ps of
# slew at the typical corner (limit 150 ps), and its arrival came a leaf
# buffer early. Each such register gets a leaf buffer of its own beside it.
set strays 0
set stray_cell [[ord::get_db] findMaster sg13g2_buf_8]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            incr buffers
        } elseif {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {$buffers == 0} continue
    foreach iterm $registers {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set buffer [odb::dbInst_create $block $stray_cell clk_stray_$strays]
        $buffer setLocation $x [expr {$y + 3780}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_stray_${strays}_net]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        $iterm disconnect
        $iterm connect $out
        [$buffer findITerm A] connect $net
        utl::info FLW 55 "[$inst getName] on branch [$net getName]: leaf buffer [$buffer getName]"
        incr strays
    }
}
utl::info FLW 56 "$strays stray sinks given a leaf buffer"

# ======================================================================
# Long leaves
# ======================================================================
# In run G1 a DSD_CLK leaf buffer reached registers up to 450 um away,
# and their clock pins had 202 ps of slew at the typical corner (limit
# 150 ps). In the BCLK and DSD_CLK trees a register still more than
# leaf_reach from its leaf driver after the leaves are cut into groups
# (none on ee9d991's placement) gets a leaf buffer of its own beside it,
# as a stray sink does. The CORE_CLK tree is left alone: there the same rule
# moved 85 registers and spread the arrivals by another 0.3 ns.
set leaf_reach 200.0
set far 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {dsd_clk_root|bclk} [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $leaf_reach} continue
        lassign [$inst getLocation] lx ly
        set buffer [odb::dbInst_create $block $stray_cell clk_far_$far]
        $buffer setLocation $lx [expr {$ly + 3780}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_far_${far}_net]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        $iterm disconnect
        $iterm connect $out
        [$buffer findITerm A] connect $net
        incr far
    }
}
utl::info FLW 54 "$far far registers given a leaf buffer"

source flow/tree_size.tcl
size_lift_gates

set_placement_padding -global -left 1 -right 1
detailed_placement

# ======================================================================
# Port budgets after the tree
# ======================================================================
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
source flow/hang.tcl
hang_late_sinks $late_sinks

# ======================================================================
# Leaf cells and early branches
# ======================================================================
# The late sinks hang first, so that each leaf is sized with every load
# it will drive.
size_leaves {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $leaf_max_slew
size_branches {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $branch_max_slew $branch_from_smallest
size_raise_late {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $late_margin
size_delay_branches $branch_margin $branch_step 3

# The clock muxes' test inputs hang again on the sized tree: each
# follows the mean of the registers behind its mux. The SRAMs and the
# latches stay where the leaves were sized for them.
estimate_parasitics -placement
hang_late_sinks [lmap entry $late_sinks {
    expr {[string match sg13g2_mux2* [[[[lindex $entry 0] getInst] getMaster] getName]] ? $entry : [continue]}
}]

# ======================================================================
# Early gated groups
# ======================================================================
# The tree balances levels, not delays, so a gate with a small group
# (the 16-register output buffer words) arrives early. A gate whose
# registers' mean arrival lies more than gate_margin before that of all
# CORE_CLK registers gets a chain of delay buffers in front of its clock
# pin, one for every gate_step of the difference, three at most.
set gate_margin 0.10
set gate_step   0.10
estimate_parasitics -placement
sta::worst_slack_cmd max
set all_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend all_nets $net }
}
set core_mean [hang_mean [hang_registers $all_nets] CORE_CLK]
set delay_cell [[ord::get_db] findMaster sg13g2_buf_1]
set delayed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set mean [hang_mean [hang_registers [hang_tree_nets [[$inst findITerm GCLK] getNet]]] CORE_CLK]
    if {$mean eq "" || $core_mean - $mean <= $gate_margin} continue
    set count [expr {min(3, int(ceil(($core_mean - $mean - $gate_margin) / $gate_step)))}]
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block $delay_cell clk_delay_${delayed}_$k]
        $buffer setLocation $x [expr {$y + 3780 * ($k + 1)}]
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_delay_${delayed}_${k}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm X] connect $out
        $pin disconnect
        $pin connect $out
    }
    utl::info FLW 72 [format "%-50s registers %.3f ns against %.3f ns: %d delay buffers" \
        [$inst getName] $mean $core_mean $count]
    incr delayed
}
utl::info FLW 73 "$delayed clock gates delayed"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
write_stage cts_tree
# A tree-stage trial ends here, before repair.
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} { exit 0 }

# ======================================================================
# Repair
# ======================================================================
# Setup at the slow corner, then hold at the fast corner with a margin.
# The tree's own nets stay as built.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.10 -max_utilization 70
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# ======================================================================
# Checks
# ======================================================================
global_connect
check_placement -verbose
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_stage cts
