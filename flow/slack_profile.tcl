# ----------------------------------------------------------------------
# slack_profile.tcl  Worst paths and endpoint margins, one corner
# ----------------------------------------------------------------------
# Reads one corner's Liberty alone, as sign-off does, with the final
# database and one SPEF. Prints the worst paths with their start and end
# cells on the floorplan, and how many endpoints lie within each margin
# of zero slack. Exits with status 1 if a file is missing or no endpoint
# was timed.

source flow/setup.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set spef   $::env(SPEF)
set check  [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "max"}]
set count  [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
set margins {0.1 0.2 0.5}
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]

foreach file [list $odb $spef] {
    if {![file exists $file]} {
        utl::error FLW 110 "$file does not exist"
    }
}

# Libraries of one corner, the core cells' and SRAMs' from the flow
# platform as sign-off reads them. The flow's stages read the kit's newer
# release, whose slow-corner delays differ: on R4's worst func path the
# two gave +0.004 and +0.087 ns.
set names {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p2V_3p3V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
}
if {![dict exists $names $corner]} {
    utl::error FLW 111 "unknown corner $corner"
}
lassign [dict get $names $corner] cells sram_corner pads
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach sram $srams {
    set view $platform/lib/${sram}_$sram_corner.lib
    if {![file exists $view]} {
        set view $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    read_liberty $view
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib

read_db $odb
set ::clock_tree_built 1
read_constraints $mode
read_spef $spef

# Floorplan place of a path's end
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc place_of {pin} {
    global block dbu
    if {[$pin is_top_level_port]} {
        return "port"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    return [format "(%.0f, %.0f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return "-"
    }
    return [get_name $clock]
}

# Worst paths
puts "== $mode $corner $check: worst $count paths"
puts [format "%-9s %-11s %-11s %-14s %-14s %s" slack launch capture start_at end_at "start -> end"]
set worst [find_timing_paths -path_delay $check -group_path_count $count -sort_by_slack]
foreach path [lrange $worst 0 [expr {$count - 1}]] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts [format "%-9.3f %-11s %-11s %-14s %-14s %s -> %s" [get_property $path slack] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [place_of $start] [place_of $end] [get_full_name $start] [get_full_name $end]]
}

# Endpoint margins. Each search frees the paths of the one before, so the
# count of timed endpoints comes first.
set limit [lindex $margins end]
set timed [llength [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]]
if {$timed == 0} {
    utl::error FLW 112 "no endpoint timed in $mode at $corner"
}
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $limit]
puts "== $mode $corner $check: endpoints near zero slack, of $timed timed"
foreach margin $margins {
    set within 0
    foreach path $ends {
        if {[get_property $path slack] < $margin} {
            incr within
        }
    }
    puts [format "within %.1f ns: %d" $margin $within]
}
