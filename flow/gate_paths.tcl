# ----------------------------------------------------------------------
# gate_paths.tcl  Clock gate enable paths of the final database
# ----------------------------------------------------------------------

source flow/setup.tcl
set report $::env(REPORT)
read_libraries
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints func
read_parasitics $build/final
set_propagated_clock [all_clocks]

# ======================================================================
# Enable pins
# ======================================================================
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend pins [sta::find_pin "[$inst getName]/GATE"]
    }
}
if {[llength $pins] == 0} {
    utl::error FLW 70 "no clock gate found"
}

# ======================================================================
# Slack of each enable
# ======================================================================
# Setup at the slow corner and hold at the fast one, as sign-off reads
# them.
set rows {}
foreach pin $pins {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]
    lappend rows [list [get_full_name $pin] $setup $hold]
}
set rows [lsort -real -index 1 $rows]

set channel [open $report w]
puts $channel "clock gate enables: [llength $rows] gates, func mode, setup slow, hold fast"
puts $channel [format "%-60s %10s %10s" gate setup_ns hold_ns]
foreach row $rows {
    puts $channel [format "%-60s %10.3f %10.3f" {*}$row]
}
close $channel

utl::redirectFileAppendBegin $report
report_checks -path_delay max -scenes slow -digits 3 -fields {fanout cap slew} -to [lindex $rows 0 0]
report_checks -path_delay min -scenes fast -digits 3 -to [lindex [lsort -real -index 2 $rows] 0 0]
utl::redirectFileEnd
utl::info FLW 71 "[llength $rows] clock gate enables: report in $report"
