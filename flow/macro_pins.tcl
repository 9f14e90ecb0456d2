# ----------------------------------------------------------------------
# macro_pins.tcl  Buffers beside the SRAM pins with tight limits
# ----------------------------------------------------------------------
# The SRAM views limit an output to 0.064 pF and an input to 0.5952 ns of
# slew at the slow corner, far below the standard cells' limits. The SRAM
# pins face channels whose logic sits up to 250 um away, and the repair
# stopped short of the limits on estimates that routing then exceeded:
# in run R2 a 268 um output net carried 75 fF and an address input saw
# 0.72 ns. Each SRAM pin whose net reaches the given fraction of its
# limit, in the parasitics loaded now, gets a buffer beside the pin: an
# output drives only the buffer, an input is driven only by it.
set macro_pin_cap_limit  0.064e-12
set macro_pin_slew_limit 0.5952
set macro_pin_buffer     sg13g2_buf_4

proc buffer_macro_pins {fraction prefix} {
    global macro_pin_cap_limit macro_pin_slew_limit macro_pin_buffer
    set block [ord::get_db_block]
    set scene [sta::find_scene slow]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 90 "no timing pin for $name"
            }
            lassign [$iterm getAvgXY] ok px py
            set location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
            if {[$iterm isOutputSignal]} {
                set stanet [sta::Pin_net $pin]
                set cap [$stanet capacitance $scene max]
                if {$cap < $fraction * $macro_pin_cap_limit} continue
                insert_buffer -net $stanet -buffer_cell $macro_pin_buffer -location $location \
                    -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
                utl::info FLW 91 [format "%s drives %.1f fF: buffer beside it" $name [expr {$cap * 1e15}]]
            } elseif {[$iterm isInputSignal]} {
                set slew [get_property $pin slew_max]
                if {$slew < $fraction * $macro_pin_slew_limit} continue
                insert_buffer -load_pins [list $pin] -buffer_cell $macro_pin_buffer -location $location \
                    -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
                utl::info FLW 92 [format "%s sees %.3f ns: buffer beside it" $name $slew]
            } else {
                continue
            }
            incr count
        }
    }
    utl::info FLW 93 "$count SRAM pins buffered at [expr {round($fraction * 100)}]% of their limits"
    return $count
}
