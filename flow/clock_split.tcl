# ----------------------------------------------------------------------
# clock_split.tcl  Clock tree cells, nets and sink loads
# ----------------------------------------------------------------------
# Environment: SIGNOFF (sign-off run folder), ODB, SPEF, OUT. Reads the
# sign-off run's Liberty list, port loads and activity, as its power step.

proc fail {message} {
    puts "clock_split: $message"
    exit 1
}

foreach name {SIGNOFF ODB SPEF OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set signoff $::env(SIGNOFF)
foreach file [list $::env(ODB) $::env(SPEF) $signoff/power/power.tcl $signoff/power/ports.sdc \
                  $signoff/power/clocks.log $signoff/activity/activity.tcl] {
    if {![file isfile $file]} { fail "missing input $file" }
}

# ======================================================================
# Design, parasitics and activity
# ======================================================================
# The Liberty list is taken from the sign-off power script, so that the
# cells are those the power figures were computed with.
set script [read [open $signoff/power/power.tcl]]
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $script -> libs]} { fail "no Liberty list in power.tcl" }
foreach lib [string map {\" {}} $libs] {
    if {![file isfile $lib]} { fail "missing Liberty $lib" }
    read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl
set scene [sta::cmd_scene]

# ======================================================================
# Clock group of the sign-off power step
# ======================================================================
set clock_cells [dict create]
set stream [open $signoff/power/clocks.log]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "GROUP" && [lindex $line 1] eq "clock"} { dict set clock_cells [lindex $line 2] 1 }
}
close $stream
if {[dict size $clock_cells] == 0} { fail "clocks.log has no clock group" }

# ======================================================================
# Walk each tree from its port
# ======================================================================
# A tree passes a pad from pad to p2c, a buffer or inverter from A, a
# clock mux only from A0 (A1 is the test clock) and a clock gate from CLK.
# Nets after a clock gate are below it.
set roots {core_clk CORE_CLK tdm0_bclk BCLK0 tdm1_bclk BCLK1 tdm2_bclk BCLK2 tdm3_bclk BCLK3 dsd_clk DSD_CLK}
set net_rows {}
set cell_rows {}
set seen [dict create]
set placed [dict create]
foreach {port clock} $roots {
    set port_net [get_nets -quiet $port]
    if {[llength $port_net] != 1} { fail "no net at port $port" }
    set queue [list [list $port_net above]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net side
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name $clock

        set driver ""
        set density 0.0
        set loads [dict create flop 0.0 latch 0.0 macro 0.0 gate 0.0 tree 0.0 other 0.0]
        set counts [dict create flop 0 latch 0 macro 0 gate 0 tree 0 other 0]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            # Bond pads have no Liberty, and no load or power.
            if {[$inst liberty_cell] eq "NULL"} continue
            set inst_name [get_full_name $inst]
            set cell [get_property $inst ref_name]
            set pin_name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] eq "output"} {
                set driver $inst_name
                set density [lindex [get_property $pin activity] 0]
                continue
            }
            set port_cap 0.0
            if {[$pin liberty_port] ne "NULL"} { set port_cap [[$pin liberty_port] capacitance $scene max] }
            set through 0
            if {[string match sg13g2_IOPadIn $cell] && $pin_name eq "pad"} {
                set class tree
                set through 1
            } elseif {[string match sg13g2_slgcp* $cell] && $pin_name eq "CLK"} {
                set class gate
                set through 1
            } elseif {[dict exists $clock_cells $inst_name] && $pin_name in {A A0}} {
                set class tree
                set through 1
            } elseif {[string match sg13g2_*df* $cell] && $pin_name eq "CLK"} {
                set class flop
            } elseif {[string match sg13g2_dl* $cell]} {
                set class latch
            } elseif {[string match RM_IHPSG13* $cell] && [string match *_CLK $pin_name]} {
                set class macro
            } else {
                set class other
            }
            if {[dict exists $clock_cells $inst_name]} { dict set placed $inst_name [list $clock $side] }
            dict set loads $class [expr {[dict get $loads $class] + $port_cap}]
            dict incr counts $class
            if {$through} {
                set next_side [expr {[string match sg13g2_slgcp* $cell] ? "below" : $side}]
                foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                    set output_net [$output net]
                    if {$output_net ne "NULL"} { lappend queue [list $output_net $next_side] }
                }
            }
        }
        lappend net_rows [list $net_name $driver $clock $side $density \
                              [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] \
                              {*}[dict values $loads] {*}[dict values $counts]]
    }
}

# ======================================================================
# Power of every clock group cell
# ======================================================================
# A cell sits where its input net is, so a clock gate is above itself.
# The pads are driven from their ports.
foreach {port clock} $roots { dict set placed u_pad_$port [list $clock above] }
foreach name [dict keys $clock_cells] {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} { fail "clock cell $name not in the database" }
    set where [expr {[dict exists $placed $name] ? [dict get $placed $name] : {none none}}]
    lappend cell_rows [list $name [get_property $inst ref_name] {*}$where {*}[sta::instance_power $inst $scene]]
}

# ======================================================================
# Tables
# ======================================================================
set stream [open $::env(OUT)/clock_nets.tsv w]
puts $stream [join {net driver clock side density wire_f pin_f flop_f latch_f macro_f gate_f tree_f other_f \
                        flop latch macro gate tree other} \t]
foreach row $net_rows { puts $stream [join $row \t] }
close $stream
set stream [open $::env(OUT)/clock_cells.tsv w]
puts $stream [join {instance cell clock side internal_w switching_w leakage_w total_w} \t]
foreach row $cell_rows { puts $stream [join $row \t] }
close $stream
puts "clock nets [llength $net_rows], clock cells [llength $cell_rows]"
puts "CLOCK SPLIT FINISHED"
