# ----------------------------------------------------------------------
# setup.tcl  Kit views, corners and constraint reading
# ----------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# ======================================================================
# Outline
# ======================================================================
# Frozen at RTL freeze. The core box is the snapped one, on the rows'
# 0.48 by 3.78 um grid.
set die_side 2556.0
set core_box {355.20 355.32 2200.80 2199.96}

# ======================================================================
# Flow settings
# ======================================================================
set target_utilization 0.52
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
# Parasitics
# ======================================================================
# Sign-off extracts once with the kit's rules and via resistances and
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# The estimates and the flow's extraction follow the same scheme, so
# that a repair sees the delays that sign-off will.
set corner_scale {slow 1.12 fast 0.88}
set via_ohms     {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc read_rc {} {
    global platform corner_scale via_ohms
    source $platform/setRC.tcl
    set layers {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}
    dict for {corner scale} $corner_scale {
        dict for {layer cap} $layers {
            set_layer_rc -corner $corner -layer $layer -capacitance [expr {$cap * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
        dict for {via ohms} $via_ohms {
            if {$via eq "Cont"} continue
            set_layer_rc -corner $corner -via $via -resistance [expr {$ohms * 1e-3}]
        }
    }
}

# Extracts the loaded database and writes NAME.spef (nominal) with
# NAME_slow.spef and NAME_fast.spef, whose capacitance unit is scaled.
proc write_parasitics {name} {
    global platform corner_scale via_ohms
    set tech [ord::get_db_tech]
    dict for {via ohms} $via_ohms {
        [$tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $name.spef

    # A fixed date, so that a rebuild repeats the file byte for byte
    exec sed -i {1,10s/^\*DATE .*/*DATE "00:00:00 Thursday January 01, 1970"/} $name.spef
    dict for {corner scale} $corner_scale {
        exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $name.spef > ${name}_$corner.spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" ${name}_$corner.spef}]} {
            utl::error FLW 3 "$name.spef has no *C_UNIT 1 PF line"
        }
    }
}

# Reads NAME_slow.spef and NAME_fast.spef, one for each corner.
proc read_parasitics {name} {
    foreach corner {slow fast} {
        if {![file exists ${name}_$corner.spef]} {
            utl::error FLW 4 "no parasitics ${name}_$corner.spef"
        }
        read_spef -corner $corner ${name}_$corner.spef
    }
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
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Clock arrival helpers (::clock_arrival) that the sign-off command
# ships for constraint files
proc read_clock_helpers {} {
    source /opt/signoff/sdc.tcl
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_verilog $build/$name.v
}
