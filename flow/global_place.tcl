# ----------------------------------------------------------------------
# global_place.tcl  Global placement and scan stitching
# ----------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/pdn.odb
read_constraints func
read_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use

# ======================================================================
# Global placement
# ======================================================================
# A density well above the average keeps logic beside its macros.
global_placement -density 0.60 -pad_left 1 -pad_right 1

# ======================================================================
# Scan chains
# ======================================================================
source flow/stitch.tcl
global_connect

# ======================================================================
# Legalization and checks
# ======================================================================
# The rails and the placement checks need every cell on a row.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage global_place
