# ----------------------------------------------------------------------
# scan.tcl  Scan flop replacement ahead of the power grid
# ----------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/floorplan.odb
read_constraints func
set block [ord::get_db_block]

# ======================================================================
# Replacement
# ======================================================================
# scan_replace crashes on this kit once the grid exists, so it runs
# between the floorplan and the power grid.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

# ======================================================================
# Census
# ======================================================================
set plain {}
set scanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
        incr scanned
    } elseif {[regexp {^sg13g2_df} $master]} {
        lappend plain [$inst getName]
    }
}
utl::info FLW 20 "$scanned scan flops, [llength $plain] flops left plain"
if {[llength $plain]} {
    utl::error FLW 21 "flops without a scan twin: [lrange $plain 0 9]"
}

write_stage scan
