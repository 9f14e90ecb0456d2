# ----------------------------------------------------------------------
# views.tcl  Hand-off views from the final database
# ----------------------------------------------------------------------
# VIEW=liberty with CORNER (slow or fast) and MODE: a timing model of
#   the chip at that corner alone, from the extracted parasitics;
# VIEW=sdc with MODE: the mode's constraints as the timer holds them
#   after the tree (reference pins resolved);
# VIEW=lef: the chip's abstract.
# One corner a session: with several loaded, the fast view would get the
# slow delays.

source flow/setup.tcl
set view $::env(VIEW)
set views $build/views
file mkdir $views
read_db $build/final.odb

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/leyburn_chip.lef
    }
    liberty {
        set corner $::env(CORNER)
        set mode   $::env(MODE)
        define_corners $corner
        set names {
            slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
            typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C}
            fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
        }
        if {![dict exists $names $corner]} {
            utl::error FLW 96 "unknown corner $corner"
        }
        lassign [dict get $names $corner] cells sram_corner pads
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib }
        read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
        set ::clock_tree_built 1
        read_constraints $mode
        read_spef [expr {$corner eq "typ" ? "$build/final.spef" : "$build/final_$corner.spef"}]
        write_timing_model -library_name leyburn_chip_${corner} $views/leyburn_chip_${corner}.lib
    }
    sdc {
        set mode $::env(MODE)
        read_libraries
        set ::clock_tree_built 1
        read_constraints $mode
        read_parasitics $build/final
        write_sdc -no_timestamp $views/leyburn_chip_${mode}.sdc
    }
    default {
        utl::error FLW 90 "unknown view $view"
    }
}
