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
# The first cell of each held DSD delay chain gets a buffer of its own
# beside it, so that the net from the output register, which also feeds
# the next scan flop, stays free for the resizer. In run R2 that net was
# held with the chain and ran 1.78 ns of slew from dsd_word[0] to a chain
# placed across the core. The load is released only while the buffer goes
# in: the resizer inserts nothing ahead of a held cell.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_inputs 0
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || ![regexp {g_stage\\?\[0\\?\]} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    insert_buffer -load_pins [list [sta::find_pin "[$inst getName]/A"]] -buffer_cell sg13g2_buf_2 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name dsd_chain_in_$chain_inputs -net_name dsd_chain_in_net_$chain_inputs
    $inst setDoNotTouch 1
    incr chain_inputs
}
if {$chain_inputs != 16} {
    utl::error FLW 94 "$chain_inputs DSD delay chain inputs buffered, 16 expected"
}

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
