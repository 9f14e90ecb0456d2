# ----------------------------------------------------------------------
# place.tcl  Electrical repair and detailed placement
# ----------------------------------------------------------------------

source flow/setup.tcl
read_libraries
read_db $build/global_place.odb
read_constraints func
read_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use
estimate_parasitics -placement

# ======================================================================
# Repair
# ======================================================================
# The resizer stops on a net whose loads it may not touch, so the nets of
# the held DSD delay chains are held as well. This waits until the chains
# are stitched, since scan replacement skips a flop on a held net.
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Synthesis buffers were removed at the floorplan, so every long or
# heavily loaded net is buffered here against the slow corner.
repair_design -slew_margin 10 -cap_margin 10

# The resizer leaves nets under case analysis alone, so scan_en and
# test_mode are released for a second pass. Both switch in scan mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Setup repair at the slow corner; hold waits for the clock tree
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# ======================================================================
# Checks
# ======================================================================
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area

write_stage place
write_def $build/place.def
