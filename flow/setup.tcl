# ----------------------------------------------------------------------
# setup.tcl  Kit views, corners and constraint reading
# ----------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# ======================================================================
# Flow settings
# ======================================================================
set target_utilization 0.52
set die_margin         355.0
set signal_layers      {Metal2 Metal5}
set scan_chains        3
set lockup_latch       sg13g2_dllrq_1
set dont_use           {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ======================================================================
# Views
# ======================================================================
proc read_views {} {
    global kit platform srams
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
}

proc read_libraries {} {
    global kit srams
    define_corners slow fast
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach sram $srams {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
    }
    read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
}

# ======================================================================
# Constraints
# ======================================================================
# OpenSTA only warns when a query matches nothing, so every warning while
# the SDC is read stops the stage.
# SDC_DIR points the checks at a damaged copy when they are shown to fail.
proc read_constraints {mode} {
    set directory [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
    set file $directory/$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$file: $message"
    }
    set warnings [regexp -all -line -inline {^.*\[WARNING STA-.*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$file has [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_verilog $build/$name.v
}
