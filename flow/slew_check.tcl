# ----------------------------------------------------------------------
# slew_check.tcl  Internal pin slew against its limits
# ----------------------------------------------------------------------

source flow/setup.tcl
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set modes   {func shift}
set corners {slow typical fast}
set toml    signoff/leyburn.toml

# MAX_SLEW tightens the design-wide limit and is used only to show the
# check failing, so a value that would relax it is refused.
if {[info exists ::env(MAX_SLEW)]} {
    if {!([string is double -strict $::env(MAX_SLEW)] && $::env(MAX_SLEW) > 0 && $::env(MAX_SLEW) < 1.5)} {
        utl::error FLW 103 "MAX_SLEW $::env(MAX_SLEW) must lie between 0 and the constraints' 1.5 ns"
    }
}

# Record lines that a mode's session writes and the summary reads back
set record_formats {
    session {^session (\S+) (\S+) ([0-9]+) ([0-9]+)$}
    exclude {^exclude (\S+) (bond|pad|port) (\S+)$}
    corner  {^corner (\S+) (\S+) ([0-9]+) ([0-9]+) ([0-9]+)$}
    over    {^over (\S+) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$}
    worst   {^worst (\S+) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$}
    product {^product (\S+) (\S+) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$}
    done    {^done (\S+)$}
}

# ======================================================================
# One mode, all corners
# ======================================================================
# A session reads one mode's constraints, so the summary below starts one
# session for each mode with MODE and RECORDS set.
if {[info exists ::env(MODE)]} {
    set mode    $::env(MODE)
    set records $::env(RECORDS)

    # Board-facing pins
    if {![file exists $toml]} {
        utl::error FLW 100 "$toml does not exist"
    }
    set patterns [exec python3 -c {
import sys, tomllib
data = tomllib.load(open(sys.argv[1], "rb"))
for entry in data.get("timing", {}).get("macro_pin", []):
    names = entry["name"]
    print("\n".join([names] if isinstance(names, str) else names))
} $toml]
    if {![llength $patterns]} {
        utl::error FLW 101 "$toml lists no \[\[timing.macro_pin\]\] pins"
    }

    # Corners
    # read_libraries defines the slow and fast corners only, so the three
    # corners are read here, each with its own extraction.
    set spef_stem $build/$stage
    set views {
        slow    {slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_3p0V_125C  _slow}
        typical {typ_1p20V_25C    typ_1p20V_25C    typ_1p2V_3p3V_25C     ""}
        fast    {fast_1p32V_m40C  fast_1p32V_m55C  fast_1p32V_3p6V_m40C  _fast}
    }
    foreach file [concat $build/$stage.odb [lmap {corner view} $views {string cat $spef_stem [lindex $view 3] .spef}]] {
        if {![file exists $file]} {
            utl::error FLW 102 "$file does not exist"
        }
    }
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $views $corner] cell_view sram_view io_view
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
        foreach sram $srams {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
        }
        read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$io_view.lib
    }
    read_db $build/$stage.odb
    set ::clock_tree_built 1
    read_constraints $mode
    foreach corner $corners {
        read_spef -corner $corner $spef_stem[lindex [dict get $views $corner] 3].spef
    }

    if {[info exists ::env(MAX_SLEW)]} {
        set_max_transition $::env(MAX_SLEW) [current_design]
    }

    # Excluded pins
    # The output pads' outside pins, the bond pads and the ports on the
    # same nodes carry the board load, which lies far over any slew limit.
    # Bond pads on other nodes are checked like any pin.
    set block [ord::get_db_block]
    set excluded [dict create]
    set matched  [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            set inst_pattern [string range $pattern 0 [expr {[string last / $pattern] - 1}]]
            if {![string match $inst_pattern $name]} continue
            set iterm [$inst findITerm [file tail $pattern]]
            if {$iterm eq "NULL"} continue
            dict set excluded $name/[file tail $pattern] pad
            dict incr matched $pattern
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                dict set excluded [string map {\\ ""} [$bterm getName]] port
            }
            foreach other [$net getITerms] {
                set other_name [string map {\\ ""} [[$other getInst] getName]]
                if {[string match IO_BOND_* $other_name]} {
                    dict set excluded $other_name/[[$other getMTerm] getName] bond
                }
            }
        }
    }
    foreach pattern $patterns {
        if {![dict exists $matched $pattern]} {
            utl::error FLW 104 "no pin matches $pattern from $toml"
        }
    }

    # Report reading
    proc slew_rows {args} {
        utl::redirectStringBegin
        report_check_types -max_slew -digits 4 -no_line_splits {*}$args
        set text [utl::redirectStringEnd]
        set rows {}
        foreach line [split $text \n] {
            if {$line in {"" "max slew"} || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
                utl::error FLW 105 "slew report line not understood: $line"
            }
            lappend rows [list $pin $slew $limit $slack]
        }
        return $rows
    }

    # Registers of the resampler products
    set product_nets {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match u_core.u_resampler.product* $name] || [$inst findITerm D] eq "NULL"} continue
        set pin [sta::find_pin $name/D]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 106 "no timing pin $name/D"
        }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        dict set product_nets [get_full_name $net] $net
    }
    if {![dict size $product_nets]} {
        utl::error FLW 107 "no u_core.u_resampler.product* register with a D pin"
    }

    # ==================================================================
    # Checks per corner
    # ==================================================================
    set lines [list "session $mode $stage [sta::network_leaf_pin_count] [dict size $product_nets]"]
    dict for {pin kind} $excluded {
        lappend lines "exclude $mode $kind $pin"
    }
    set violating [dict create]
    foreach corner $corners {
        set internal_over 0
        set excluded_over 0
        foreach row [slew_rows -violators -scenes $corner] {
            lassign $row pin slew limit slack
            dict set violating $pin 1
            if {[dict exists $excluded $pin]} {
                incr excluded_over
                continue
            }
            incr internal_over
            lappend lines "over $mode $corner $pin $slew $limit $slack"
        }

        # Enough rows that ten remain after the excluded pins
        set worst [lmap row [slew_rows -scenes $corner -max_count [expr {[dict size $excluded] + 10}]] {
            expr {[dict exists $excluded [lindex $row 0]] ? [continue] : $row}
        }]
        foreach row [lrange [lsort -real -index 3 $worst] 0 9] {
            lappend lines "worst $mode $corner [join $row]"
        }
        lappend lines "corner $mode $corner [llength $worst] $internal_over $excluded_over"

        set products {}
        dict for {name net} $product_nets {
            foreach row [slew_rows -scenes $corner -net $net -max_count 1] {
                lappend products [linsert $row 0 $name]
            }
        }
        foreach row [lrange [lsort -real -index 4 $products] 0 9] {
            lappend lines "product $mode $corner [join $row]"
        }
    }

    # OpenSTA counts each pin over its limit in any corner once.
    if {[dict size $violating] != [sta::max_slew_violation_count]} {
        utl::error FLW 108 "OpenSTA counts [sta::max_slew_violation_count] pins over their slew limits, [dict size $violating] read from its report"
    }
    lappend lines "done $mode"

    set channel [open $records w]
    puts $channel [join $lines \n]
    close $channel
    exit 0
}

# ======================================================================
# Sessions
# ======================================================================
set report  $::env(REPORT)
set threads [sta::thread_count]
set failed  0
set notes   {}
set parsed  {}
foreach mode $modes {
    set records $report.$mode
    file delete $records
    set ::env(MODE)    $mode
    set ::env(RECORDS) $records
    if {[catch {exec openroad -no_init -threads $threads -exit flow/slew_check.tcl >@ stdout 2>@ stderr} message]} {
        lappend notes "$mode: OpenROAD session failed ($message)"
        set failed 1
        continue
    }
    if {![file exists $records]} {
        lappend notes "$mode: session wrote no $records"
        set failed 1
        continue
    }
    set channel [open $records]
    set text [read -nonewline $channel]
    close $channel
    foreach line [split $text \n] {
        set kind [lindex [split $line] 0]
        if {![dict exists $record_formats $kind] || ![regexp [dict get $record_formats $kind] $line]} {
            lappend notes "$mode: record not understood: $line"
            set failed 1
            continue
        }
        lappend parsed [split $line]
    }
}
unset ::env(MODE) ::env(RECORDS)

proc rows_of {kind args} {
    lmap row $::parsed {
        expr {[lindex $row 0] eq $kind && [lrange $row 1 [llength $args]] eq $args ? [lrange $row [expr {[llength $args] + 1}] end] : [continue]}
    }
}

# ======================================================================
# Summary
# ======================================================================
set lines {}
set limit_note [expr {[info exists ::env(MAX_SLEW)] ? ", design-wide limit tightened to $::env(MAX_SLEW) ns by MAX_SLEW" : ""}]
lappend lines "slew check: stage $stage, parasitics $build/${stage}_slow.spef, $stage.spef and ${stage}_fast.spef$limit_note"

set excluded [lsort -unique [rows_of exclude [lindex $modes 0]]]
lappend lines "excluded: [llength $excluded] board-facing pins, the output pads under \[\[timing.macro_pin\]\] in $toml and the bond pads and ports on their nodes"
foreach row $excluded {
    lappend lines [format "    %-5s %s" {*}$row]
}
if {![llength $excluded]} {
    lappend notes "no excluded pins read"
    set failed 1
}

lappend lines ""
lappend lines [format "%-6s %-8s %10s %7s %6s %10s %12s  %s" mode corner leaf_pins listed over excl_over worst_slack verdict]
foreach mode $modes {
    set session [rows_of session $mode]
    if {[llength $session] != 1 || ![llength [rows_of done $mode]]} {
        lappend notes "$mode: records missing or incomplete"
        set failed 1
        continue
    }
    if {[lsort -unique [rows_of exclude $mode]] ne $excluded} {
        lappend notes "$mode: excluded pins differ from [lindex $modes 0]"
        set failed 1
    }
    set leaf_pins [lindex $session 0 1]
    foreach corner $corners {
        set summary [rows_of corner $mode $corner]
        set worst   [rows_of worst $mode $corner]
        set product [rows_of product $mode $corner]
        if {[llength $summary] != 1 || ![llength $worst] || ![llength $product]} {
            lappend notes "$mode $corner: no slew checked"
            set failed 1
            continue
        }
        lassign [lindex $summary 0] listed over excluded_over
        set verdict pass
        if {$over > 0} {
            set verdict FAIL
            set failed 1
        }
        lappend lines [format "%-6s %-8s %10d %7d %6d %10d %12.4f  %s" \
            $mode $corner $leaf_pins $listed $over $excluded_over [lindex $worst 0 3] $verdict]
    }
}

set over [rows_of over]
lappend lines ""
lappend lines "Internal pins over their limit: [llength $over]"
if {[llength $over]} {
    lappend lines [format "    %-6s %-8s %-52s %8s %8s %8s" mode corner pin slew_ns limit_ns slack_ns]
    foreach row [lsort -real -index 5 $over] {
        lappend lines [format "    %-6s %-8s %-52s %8.4f %8.4f %8.4f" {*}$row]
    }
}

foreach mode $modes {
    set product_nets [lindex [rows_of session $mode] 0 2]
    foreach corner $corners {
        lappend lines ""
        lappend lines "Internal pins nearest their limit, $mode $corner"
        lappend lines [format "    %-52s %8s %8s %8s" pin slew_ns limit_ns slack_ns]
        foreach row [rows_of worst $mode $corner] {
            lappend lines [format "    %-52s %8.4f %8.4f %8.4f" {*}$row]
        }
        lappend lines "Nets into u_core.u_resampler.product* D pins nearest their limit, $mode $corner, of $product_nets nets"
        lappend lines [format "    %-12s %-52s %8s %8s %8s" net worst_pin slew_ns limit_ns slack_ns]
        foreach row [rows_of product $mode $corner] {
            lappend lines [format "    %-12s %-52s %8.4f %8.4f %8.4f" {*}$row]
        }
    }
}

if {[llength $notes]} {
    lappend lines ""
    lappend lines {*}$notes
}
lappend lines [expr {$failed ? "RESULT FAIL" : "RESULT PASS"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit $failed
