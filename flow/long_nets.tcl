# drivers of long routed nets
# The placement estimate of a net's wire is close to the extraction for most nets, but nets that cross the macro rows
# detour round the macros: on run 14's final database the nets estimated above 0.2 pF carried 1.5 times the estimate
# once extracted, and up to 3 times. The resizer re-estimates every net that it changes from placement, so it chose
# weak drivers for such nets (a nor2b_2 drove 0.43 pF with a 2.8 ns slew on run 14's worst path). Here the extracted
# parasitics decide: a weak buffer or inverter on such a net is sized up, and any other cell gets a strong buffer
# beside it that drives the net.
#   min_cap_pf: extracted wire capacitance from which a net counts as long
#   max_slew_ns: driver slew at the slow corner above which the driver is strengthened
#   min_slack_ns: driver setup slack below which the driver is strengthened
proc strengthen_long_nets {min_cap_pf max_slew_ns min_slack_ns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set scene [sta::find_scene func_slow]
    set resized 0
    set buffered 0
    set candidates {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set pads 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
                incr pads
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # nets to pads and macros keep their drivers: the pads' own limits and the macro paths are judged apart
        if {$driver eq "" || $pads > 0} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        set wire_pf [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
        if {$wire_pf < $min_cap_pf} continue
        set inst [$driver getInst]
        set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
        if {$pin eq "" || [sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        if {$slew eq "" || $slack eq "" || $slack eq "INF"} continue
        if {$slew <= $max_slew_ns && $slack >= $min_slack_ns} continue
        lappend candidates [list $net $inst $wire_pf $slew $slack]
    }
    foreach candidate $candidates {
        lassign $candidate net inst wire_pf slew slack
        set master [[$inst getMaster] getName]
        set strength [expr {$wire_pf < 0.25 ? 8 : 16}]
        if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} {
            if {$size >= $strength} continue
            replace_cell [get_cells [$inst getName]] sg13g2_${kind}_$strength
            incr resized
        } else {
            lassign [$inst getLocation] x y
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_$strength \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name long_net -net_name long_net_net
            incr buffered
        }
        puts [format "long net %s: %.3f pF of wire, slew %.2f ns, slack %.2f ns, driver %s %s" \
            [$net getName] $wire_pf $slew $slack [$inst getName] $master]
    }
    puts "eco: [llength $candidates] long nets, $resized drivers sized up, $buffered buffers inserted"
}
