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
# Timing-driven placement, so that the nets of the worst paths weigh more
# than the rest. With every net equal, the product registers of the
# resampler sat beside their two or three loads and up to 530 um from the
# single-gate drivers of their D pins (run R4), and one such net missed the
# slew limit after routing. The repairs inside this step may not touch the
# held DSD delay chains, so their nets are held for the duration.
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
foreach net $held_nets {
    $net setDoNotTouch 0
}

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
