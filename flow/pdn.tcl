# ----------------------------------------------------------------------
# pdn.tcl  Core ring, straps, SRAM grid and rails
# ----------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/scan.odb

# ======================================================================
# Supply nets
# ======================================================================
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# global_connect skips do-not-touch cells, so the DSD delay chains are
# released for it and held again after.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Standard cell grid
# ======================================================================
# The ring takes the supply pads' pins on the top metals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ======================================================================
# SRAM grid
# ======================================================================
# The SRAM supply pins run upright on Metal4 and the straps above never
# reach them, so horizontal Metal5 pairs cross every macro.
define_pdn_grid -name sram_grid -macro -cells $srams -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_stage pdn
