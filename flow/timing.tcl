# ----------------------------------------------------------------------
# timing.tcl  Constraint checks and timing reports of one mode
# ----------------------------------------------------------------------

source flow/setup.tcl
set mode  $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_libraries
read_db $build/$stage.odb
# Port budgets follow the tree once it is built.
if {$stage ni {global_place place}} {
    set ::clock_tree_built 1
}
read_constraints $mode
read_rc
set_routing_layers -signal [join $signal_layers -]
# Extracted parasitics where SPEF names them (SPEF_slow.spef and
# SPEF_fast.spef), else placement estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_parasitics $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ======================================================================
# Constraint checks
# ======================================================================
# Unconstrained endpoints, unclocked registers, inputs without a delay,
# loops and clock conflicts all stop the flow.
utl::teeStringBegin
check_setup -verbose
set findings [utl::teeStringEnd]
if {[regexp {Warning} $findings]} {
    utl::error FLW 40 "check_setup in $mode on $stage is not clean"
}

# ======================================================================
# Reports
# ======================================================================
set report $build/reports/timing_${stage}_$mode.txt

proc section {title body} {
    upvar report report
    set channel [open $report a]
    puts $channel "\n== $title\n"
    close $channel
    utl::redirectFileAppendBegin $report
    uplevel 1 $body
    utl::redirectFileEnd
}

file delete $report
# Setup binds at the slow corner and hold at the fast one, so the worst
# over both corners is taken as the figure of each.
section "setup, worst over corners" {
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
}
section "hold, worst over corners" {
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}
section "worst setup paths, slow corner" {
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3
}
section "worst hold paths, fast corner" {
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
}

if {$mode eq "func"} {
    section "engine update path, slow corner" {
        report_checks -path_delay max -scenes slow -digits 3 -fields {fanout cap slew} \
            -from [get_cells {u_core.u_engine*.g_bank*state_register*}] \
            -to   [get_cells {u_core.u_engine*.g_bank*state_register*}]
    }
    foreach {sram pin} {
        u_core.u_resampler.u_hist.u_macro  A_DOUT
        u_core.u_resampler.u_coef0.u_macro A_DOUT
        u_core.u_resampler.u_coef1.u_macro A_DOUT
        u_core.u_resampler.u_coef2.u_macro A_DOUT
        u_core.u_resampler.u_coef3.u_macro A_DOUT
        u_core.u_eb0.u_sram.u_macro        B_DOUT
        u_core.u_eb1.u_sram.u_macro        B_DOUT
        u_core.u_eb2.u_sram.u_macro        B_DOUT
        u_core.u_eb3.u_sram.u_macro        B_DOUT
    } {
        section "SRAM read $sram, slow corner" {
            report_checks -path_delay max -scenes slow -digits 3 -through [get_pins $sram/${pin}*]
        }
    }
}

section "design rules, slow corner" {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
utl::info FLW 41 "$mode on $stage: report in $report"
