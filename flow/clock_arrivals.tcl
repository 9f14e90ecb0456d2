# ----------------------------------------------------------------------
# clock_arrivals.tcl  Late clock arrival at every register, one table
# ----------------------------------------------------------------------
# Writes OUT (tsv: pin, clock, arrival in ns) with the late rising
# arrival of each clock at every register and SRAM clock pin, slow
# corner, with the constraints' derates, in MODE (default func). Parasitics from SPEF
# (a stem: STEM_slow.spef) or from placement estimates, where CLOCK_RC
# ("resistance capacitance", per um as set_wire_rc takes them) replaces
# the clock wire values of flow/setup.tcl. Used to fit the clock wire
# values of the tree stage to an extracted layout.
source flow/setup.tcl
read_clock_helpers
read_libraries
read_db $build/$::env(STAGE).odb
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_rc
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_parasitics $::env(SPEF)
} else {
    if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
        lassign $::env(CLOCK_RC) r c
        dict for {corner scale} $corner_scale {
            set_wire_rc -corner $corner -clock -resistance $r -capacitance [expr {$c * $scale}]
        }
    }
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set stream [open $::env(OUT) w]
set count 0
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner mark
        if {$corner ne "slow" || $mark ne "rise"} continue
        puts $stream "[sta::get_full_name $pin]\t$clock\t[expr {$time * 1e9}]"
        incr count
    }
}
close $stream
if {!$count} { utl::error FLW 130 "no clock arrival found" }
puts "CLOCK ARRIVALS $count"
