# ----------------------------------------------------------------------
# stitch.tcl  Three scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc pad_net {name pin} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${name}_$pin]
        $iterm connect $net
    }
    return $net
}

# ======================================================================
# Clock roots
# ======================================================================
# A flop's domain is the pad or clock mux at the root of its clock net,
# traced back through clock gates, buffers and inverters.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(slgcp|lgcp|buf|inv|clkbuf|clkinv)} $master]} {
            set input [expr {[regexp {gcp} $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
        } else {
            return [$inst getName]
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        lappend flops $inst
        if {[[$inst findITerm Q] getNet] eq "NULL"} {
            [$inst findITerm Q] connect [odb::dbNet_create $block [$inst getName]_Q]
        }
        set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
}
set core_root u_pad_core_clk
foreach inst $flops {
    incr domain_size($domain($inst))
}
foreach root [array names domain_size] {
    utl::info FLW 30 "clock root $root: $domain_size($root) flops"
}
if {![info exists domain_size($core_root)]} {
    utl::error FLW 31 "no flop is clocked from $core_root"
}

# ======================================================================
# Units
# ======================================================================
# A flop whose output feeds only the next flop's data input (a
# synchronizer's first stage, a shift register) keeps that flop as its
# chain successor, so no chain ends on it and it feeds nothing else.
foreach inst $flops {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] && $next ne $inst
        && $domain($next) eq $domain($inst) && ![info exists previous($next)]} {
        set successor($inst) $next
        set previous($next) $inst
    }
}

set units {}
foreach inst $flops {
    if {[info exists previous($inst)]} continue
    set unit [list $inst]
    set seen($inst) 1
    while {[info exists successor([lindex $unit end])]} {
        set next $successor([lindex $unit end])
        if {[info exists seen($next)]} break
        set seen($next) 1
        lappend unit $next
    }
    lappend units $unit
}
# Rings of such flops have no head: cut them at any member.
foreach inst $flops {
    if {[info exists seen($inst)]} continue
    set unit [list $inst]
    set seen($inst) 1
    while {[info exists successor([lindex $unit end])]} {
        set next $successor([lindex $unit end])
        if {[info exists seen($next)]} break
        set seen($next) 1
        lappend unit $next
    }
    lappend units $unit
}

# ======================================================================
# Order by location
# ======================================================================
# Serpentine over 30 um bands from south to north.
set band 30000
foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend by_domain([set domain([lindex $unit 0])]) [list $row $key $unit]
}
foreach root [array names by_domain] {
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_domain($root)]] {
        lappend ordered [lindex $entry 2]
    }
    set by_domain($root) $ordered
}

# ======================================================================
# Chain assignment
# ======================================================================
# Every chain starts and ends on core_clk flops, so the chain ports are
# timed against CORE_CLK in functional mode. Each other domain joins one
# chain whole, and the core flops fill the chains to equal length.
set others [lsort [lsearch -all -inline -not -exact [array names by_domain] $core_root]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set middle($chain) {}
    set length($chain) 0
}
foreach root [lsort -command {apply {{a b} {expr {$::domain_size($b) - $::domain_size($a)}}}} $others] {
    set shortest 0
    for {set chain 1} {$chain < $scan_chains} {incr chain} {
        if {$length($chain) < $length($shortest)} {
            set shortest $chain
        }
    }
    lappend middle($shortest) {*}$by_domain($root)
    incr length($shortest) $domain_size($root)
}

# Each chain ends on the core unit nearest its scan_out pad, whose Out4mA
# pad takes most of the functional output budget.
set core_units $by_domain($core_root)
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [[$block findInst u_pad_scan_out$chain] getLocation] pad_x pad_y
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $core_units]} {incr index} {
        lassign [[lindex $core_units $index end] getLocation] x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    set tail($chain) [lindex $core_units $nearest]
    set core_units [lreplace $core_units $nearest $nearest]
    incr length($chain) [llength $tail($chain)]
}

set target [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set position 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head {}
    while {$position < [llength $core_units]
           && ($chain == $scan_chains - 1 || $length($chain) < $target || ![llength $head])} {
        set unit [lindex $core_units $position]
        lappend head $unit
        incr length($chain) [llength $unit]
        incr position
    }
    if {![llength $head]} {
        utl::error FLW 32 "chain $chain has no core_clk flop to start on"
    }
    set order($chain) [concat $head $middle($chain) [list $tail($chain)]]
}

# ======================================================================
# Stitching
# ======================================================================
set scan_enable [pad_net u_pad_scan_en p2c]
set latch_master [$db findMaster $lockup_latch]
set tie_master   [$db findMaster sg13g2_tiehi]
set latches 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [pad_net u_pad_scan_in$chain p2c]
    set source_root ""
    set source_clock ""
    set count 0
    foreach unit $order($chain) {
        foreach inst $unit {
            # A lockup latch, open while the launching clock is low, holds
            # the bit for half a cycle where the chain changes domain.
            if {$source_root ne "" && $source_root ne $domain($inst)} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
                set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$latches]
                set tie_net [odb::dbNet_create $block scan_lockup_tie_net_${chain}_$latches]
                set latch_net [odb::dbNet_create $block scan_lockup_net_${chain}_$latches]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect $source_clock
                [$latch findITerm Q] connect $latch_net
                lassign [$inst getLocation] x y
                $latch setLocation $x $y
                $tie setLocation $x $y
                $latch setPlacementStatus PLACED
                $tie setPlacementStatus PLACED
                set source $latch_net
                incr latches
            }
            [$inst findITerm SCD] connect $source
            [$inst findITerm SCE] connect $scan_enable
            set source [[$inst findITerm Q] getNet]
            set source_root $domain($inst)
            set source_clock [[$inst findITerm CLK] getNet]
            incr count
        }
    }

    # The RTL ties scan_out low until the chain drives it.
    set out_term [[$block findInst u_pad_scan_out$chain] findITerm c2p]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $source
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
    utl::info FLW 33 "chain $chain: $count flops, last [[lindex $order($chain) end end] getName]"
}
utl::info FLW 34 "$latches lockup latches"
