proc fail {text} {
    puts "clock_report: FAIL $text"
    exit 1
}
proc env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# session: sign-off's slow corner, or a flow database with placement parasitics
set mode func
if {[info exists ::env(CLOCK_REPORT_SIGNOFF)]} {
    set out $::env(CLOCK_REPORT_SIGNOFF)
    source flow/signoff_session.tcl
    set session "sign-off's $corner session of $mode, parasitics $spef"
} else {
    set odb [env_or CLOCK_REPORT_ODB build/flow/6_final.odb]
    if {![file exists $odb]} {
        fail "$odb does not exist"
    }
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/clock_rc.tcl
    set ::clock_tree_built 1
    read_sdc [env_or CLOCK_REPORT_SDC constraints/musselshell_func.sdc]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set session "$odb at the slow Liberty, placement parasitics"
}
set block [ord::get_db_block]
puts "clock_report: $session"

# arrivals are read pin by pin, so the timing graph is built first
report_worst_slack -max

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}
proc value_or {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}
proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    expr {[llength $values] ? $sum / [llength $values] : 0.0}
}
# An arrival is the mean of the late and early arrivals, which takes out sign-off's derates. A latch that opens on
# the falling edge (GATE_N) is read at that edge, half a period on.
proc pin_arrival {iterm {inverted 0} {half_period 0.0}} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin $name"
    }
    set edge [expr {$inverted ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    foreach arrival [list $late $early] {
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e6} {
            fail "no clock arrival at $name"
        }
    }
    expr {($late + $early) / 2.0 - $half_period}
}
proc pin_has_clock {iterm clock} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {$clock in [lmap c [get_property $pin clocks] {get_name $c}]}
}

# kinds of cell on a clock path
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob -- $name {
        sg13g2_IOPad* { return pad }
        sg13g2_slgcp_* - sg13g2_lgcp_* {
            return [expr {[string match u_trunk_gate.* [$inst getName]] ? "trunk gate" : "group gate"}]
        }
        sg13g2_buf_* - sg13g2_inv_* { return buffer }
        sg13g2_dlygate* { return delay }
        sg13g2_mux* { return mux }
        sg13g2_antenna* - sg13g2_fill* - sg13g2_decap* { return none }
        sg13g2_dllrq_* - sg13g2_dlhq_* - sg13g2_dlhrq_* - sg13g2_dllr* - sg13g2_dlh* { return latch }
        sg13g2_sdf* - sg13g2_df* { return flop }
    }
    return other
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return {}
}

# forward walk of each clock's network from its source port
# A cell is labelled by the last gate ahead of it and its level below that gate, counting buffers and delay cells.
# Arrivals are those of the source's rising edge, so a pin behind an inverter is read at its falling edge.
set cells {}
set sinks {}
set seen [dict create]
proc walk {net clock context level driver_arrival {inverted 0} {gate {}}} {
    global cells sinks seen
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        set pin [[$iterm getMTerm] getName]
        switch -- $kind {
            none continue
            flop - latch {
                if {$pin ni {CLK GATE GATE_N}} continue
                set group [expr {$kind eq "flop" ? "registers" : "latches"}]
                if {$clock eq "clk" && $context eq "root"} {
                    set group "ahead of trunk gate"
                }
                set arrival [expr {$pin eq "GATE_N" ? [pin_arrival $iterm [expr {!$inverted}] \
                    [expr {[get_property [get_clocks $clock] period] / 2.0}]] : [pin_arrival $iterm $inverted]}]
                lappend sinks [list $clock $group "[$inst getName]/$pin" $arrival $context $gate]
                continue
            }
            macro {
                if {![string match *CLK $pin]} continue
                lappend sinks [list $clock macros "[$inst getName]/$pin" [pin_arrival $iterm $inverted] $context $gate]
                continue
            }
            other {
                puts "clock_report: note: [$inst getName]/$pin ([[$inst getMaster] getName]) is a load of clock net\
                    [$net getName] and ends the walk"
                continue
            }
        }
        if {$kind in {"trunk gate" "group gate"} && $pin ne "CLK"} continue
        if {$kind eq "mux" && ![pin_has_clock $iterm $clock]} continue
        set output [output_iterm $inst]
        if {$output eq {}} continue
        if {$kind eq "mux" && ![pin_has_clock $output $clock]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set in [pin_arrival $iterm $inverted]
        set next_inverted [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
        set out [pin_arrival $output $next_inverted]
        switch -- $kind {
            pad - mux {
                set label $kind
                set next_context $context
                set next_level $level
            }
            "trunk gate" - "group gate" {
                set label $kind
                set next_context $kind
                set next_level 0
            }
            default {
                set next_level [expr {$level + 1}]
                set label "below $context, level $next_level"
                set next_context $context
            }
        }
        lappend cells [list $clock $label [$inst getName] [[$inst getMaster] getName] $kind \
            [expr {$in - $driver_arrival}] [expr {$out - $in}] $out $inst [lindex $gate 0]]
        set next_gate [expr {$kind in {"trunk gate" "group gate"} ? [list [$inst getName] $in] : $gate}]
        walk [$output getNet] $clock $next_context $next_level $out $next_inverted $next_gate
    }
}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        fail "clock $name has [llength $sources] sources"
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL"} {
        fail "clock $name has no port"
    }
    walk [$port getNet] $name root 0 0.0
}
if {[llength $sinks] == 0} {
    fail "no clock sinks found"
}

# planned offsets: the SRAMs' advance and the registers that drive output pads
# Any other group is held to the register spread.
set clocks [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
puts "\nsink arrival at slow, ns"
puts [format "%-10s %-20s %6s %8s %8s %8s %8s" clock group sinks min median max spread]
set figures [dict create]
foreach clock $clocks {
    foreach group {registers latches macros "ahead of trunk gate"} {
        set arrivals {}
        foreach sink $sinks {
            if {[lindex $sink 0] eq $clock && [lindex $sink 1] eq $group} {
                lappend arrivals [lindex $sink 3]
            }
        }
        if {[llength $arrivals] == 0} continue
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set middle [median $arrivals]
        dict set figures $clock $group [list [llength $arrivals] $low $middle $high [expr {$high - $low}]]
        puts [format "%-10s %-20s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $arrivals] $low $middle $high \
            [expr {$high - $low}]]
    }
}
if {![dict exists $figures clk registers]} {
    fail "no register sinks on clk"
}

# earliest and latest register sinks of clk
set clk_registers [lsort -real -index 3 [lmap sink $sinks {
    if {[lindex $sink 0] ne "clk" || [lindex $sink 1] ne "registers"} continue
    set sink
}]]
foreach {label sink} [list earliest [lindex $clk_registers 0] latest [lindex $clk_registers end]] {
    puts [format "clk %s register sink %s at %.3f ns" $label [lindex $sink 2] [lindex $sink 3]]
}

# sinks by the gate ahead of them
puts "\nsinks by the gate ahead of them: the gate's clock pin and its sinks' arrival (min, max), ns"
puts [format "%-10s %-58s %6s %7s %7s %7s" clock gate sinks gate_in min max]
set by_gate [dict create]
foreach sink $sinks {
    lassign $sink clock group pin arrival context gate
    set key [list $clock [expr {$gate eq {} ? "(none)" : [lindex $gate 0]}] [expr {$gate eq {} ? 0.0 : [lindex $gate 1]}]]
    dict lappend by_gate $key $arrival
}
foreach key [lsort -index 2 -real [dict keys $by_gate]] {
    set arrivals [dict get $by_gate $key]
    lassign $key clock gate gate_in
    puts [format "%-10s %-58s %6d %7.3f %7.3f %7.3f" $clock $gate [llength $arrivals] $gate_in \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# stages of each tree
puts "\nstages at slow: cells, wire delay into the stage and cell delay (mean, max), arrival at the outputs (min, max), ns"
puts [format "%-10s %-30s %6s %7s %7s %7s %7s %7s %7s  %s" clock stage cells wire wmax cell cmax first last masters]
set stage_order {}
foreach cell $cells {
    set key [list [lindex $cell 0] [lindex $cell 1]]
    if {$key ni $stage_order} {
        lappend stage_order $key
    }
}
proc stage_rank {label} {
    if {$label eq "pad"} { return 0 }
    if {$label eq "mux"} { return 1 }
    if {[regexp {^below root, level (\d+)} $label -> level]} { return [expr {100 + $level}] }
    if {$label eq "trunk gate"} { return 200 }
    if {[regexp {^below trunk gate, level (\d+)} $label -> level]} { return [expr {300 + $level}] }
    if {$label eq "group gate"} { return 400 }
    if {[regexp {^below group gate, level (\d+)} $label -> level]} { return [expr {500 + $level}] }
    return 900
}
set stage_order [lsort -command {apply {{a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    if {$order != 0} { return $order }
    expr {[stage_rank [lindex $a 1]] - [stage_rank [lindex $b 1]]}
}}} $stage_order]
foreach key $stage_order {
    lassign $key clock label
    set wires {}
    set delays {}
    set outs {}
    set masters [dict create]
    foreach cell $cells {
        if {[lindex $cell 0] ne $clock || [lindex $cell 1] ne $label} continue
        lappend wires [lindex $cell 5]
        lappend delays [lindex $cell 6]
        lappend outs [lindex $cell 7]
        dict incr masters [lindex $cell 3]
    }
    set names [lmap {master count} [dict get $masters] {string cat "[string map {sg13g2_ {}} $master] $count"}]
    puts [format "%-10s %-30s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $clock $label [llength $delays] \
        [mean $wires] [tcl::mathfunc::max {*}$wires] [mean $delays] [tcl::mathfunc::max {*}$delays] \
        [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] [join $names {, }]]
}

# cells of the trees
set kinds [dict create]
set delay_cells 0
foreach cell $cells {
    dict incr kinds [lindex $cell 4]
    if {[lindex $cell 4] eq "delay" || [string match clock_balance* [lindex $cell 2]]} {
        incr delay_cells
    }
}
puts "\ntree cells: [join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }]"
# a buffer whose one load stands within 50 um of it adds delay and no drive
set dbu [$block getDbUnitsPerMicron]
set lone_buffers 0
foreach cell $cells {
    if {[lindex $cell 4] ne "buffer"} continue
    set inst [lindex $cell 8]
    set output [output_iterm $inst]
    set loads [lmap iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {[llength $loads] != 1} continue
    lassign [$output getAvgXY] found x y
    lassign [[lindex $loads 0] getAvgXY] found lx ly
    if {abs($x - $lx) + abs($y - $ly) <= 50 * $dbu} {
        incr lone_buffers
    }
}
puts "tree cells that serve only as delay (delay cells and clock_balance cells): $delay_cells"
puts "tree buffers with one load within 50 um: $lone_buffers"
set delay_cells [expr {$delay_cells + $lone_buffers}]

# power of the trees, from the power check's instance file
set power_file [env_or CLOCK_REPORT_POWER {}]
if {$power_file eq {} && [info exists out]} {
    set power_file $out/power/instances.tsv
}
set network_mw {}
if {$power_file ne {}} {
    if {![file exists $power_file]} {
        fail "$power_file does not exist"
    }
    set stream [open $power_file]
    set header [split [string trimright [gets $stream] "\r"] \t]
    set name_column -1
    set total_column -1
    foreach column $header index [lsearch -all $header *] {
        if {$name_column < 0 && [regexp -nocase {^(instance|inst|name)$} $column]} {
            set name_column $index
        }
        if {$total_column < 0 && [regexp -nocase {^(total_w|total_mw)$} $column]} {
            set total_column $index
        }
    }
    if {$name_column < 0 || $total_column < 0} {
        fail "$power_file has no instance or total power column in its header: $header"
    }
    set unit_scale [expr {[regexp -nocase {_mw$} [lindex $header $total_column]] ? 1.0 : 1000.0}]
    # internal and switching power, where the file gives them, split the buffers' power by load below
    set internal_column [lsearch -regexp -nocase $header {^internal_(w|mw)$}]
    set switching_column [lsearch -regexp -nocase $header {^switching_(w|mw)$}]
    set power [dict create]
    set power_parts [dict create]
    set line_number 1
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[string trim $line] eq {}} continue
        set fields [split [string trimright $line "\r"] \t]
        set value [lindex $fields $total_column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
            fail "$power_file line $line_number cannot be read: $line"
        }
        dict set power [lindex $fields $name_column] [expr {$value * $unit_scale}]
        if {$internal_column >= 0 && $switching_column >= 0} {
            set parts [list [lindex $fields $internal_column] [lindex $fields $switching_column]]
            foreach part $parts {
                if {![string is double -strict $part]} {
                    fail "$power_file line $line_number cannot be read: $line"
                }
            }
            dict set power_parts [lindex $fields $name_column] [lmap part $parts {expr {$part * $unit_scale}}]
        }
    }
    close $stream
    puts "\ntree power from $power_file ([dict size $power] instances), mW"

    proc cell_power {name} {
        global power power_file
        set name [string map {\\ {}} $name]
        if {![dict exists $power $name]} {
            fail "tree cell $name is not in $power_file"
        }
        dict get $power $name
    }
    set by_stage [dict create]
    set by_master [dict create]
    set by_kind [dict create]
    set by_prefix [dict create]
    foreach cell $cells {
        lassign $cell clock label name master kind
        set mw [cell_power $name]
        dict set by_stage "$clock: $label" [expr {[value_or $by_stage "$clock: $label" 0.0] + $mw}]
        dict set by_master $master [expr {[value_or $by_master $master 0.0] + $mw}]
        dict set by_kind $kind [expr {[value_or $by_kind $kind 0.0] + $mw}]
        if {$kind in {buffer delay} && [regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix]} {
            dict set by_prefix $prefix [expr {[value_or $by_prefix $prefix 0.0] + $mw}]
        }
    }
    puts [format "%-44s %8s" stage mW]
    foreach key $stage_order {
        set stage "[lindex $key 0]: [lindex $key 1]"
        puts [format "%-44s %8.3f" $stage [dict get $by_stage $stage]]
    }
    puts [format "\n%-44s %8s" cell mW]
    foreach {master mw} [lsort -stride 2 -index 1 -real -decreasing [dict get $by_master]] {
        puts [format "%-44s %8.3f" $master $mw]
    }
    puts [format "\n%-44s %8s" "buffer and delay cell name prefix" mW]
    foreach {prefix mw} [lsort -stride 2 -index 1 -real -decreasing [dict get $by_prefix]] {
        puts [format "%-44s %8.3f" $prefix $mw]
    }
    puts [format "\n%-44s %8s" kind mW]
    foreach {kind mw} [dict get $by_kind] {
        puts [format "%-44s %8.3f" $kind $mw]
    }
    set network_mw [expr {[value_or $by_kind buffer 0.0] + [value_or $by_kind delay 0.0]}]
    puts [format "clock network buffers and delay cells: %.3f mW" $network_mw]

    # The buffers' switching power is split over the capacitance that they drive, in proportion: the wire, the
    # sinks' clock pins and the inputs of the next tree cells.
    if {[dict size $power_parts] == 0} {
        puts "\n$power_file gives no internal and switching power: the buffers' power is not split by load"
    } else {
        set tree_names [dict create]
        foreach cell $cells {
            dict set tree_names [string map {\\ {}} [lindex $cell 2]] 1
        }
        set split [dict create]
        set gate_split [dict create]
        foreach cell $cells {
            lassign $cell clock label name master kind
            if {$kind ni {buffer delay}} continue
            set plain [string map {\\ {}} $name]
            if {![dict exists $power_parts $plain]} {
                fail "tree cell $name has no internal and switching power in $power_file"
            }
            lassign [dict get $power_parts $plain] internal switching
            set net [[output_iterm [lindex $cell 8]] getNet]
            sta::redirect_string_begin
            report_net -digits 6 [$net getName]
            set text [sta::redirect_string_end]
            if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
                fail "no wire capacitance for [$net getName] in: $text"
            }
            set wire [expr {$high ne {} ? $high : $low}]
            if {![regexp {Number of loads: ([0-9]+)} $text -> load_count]} {
                fail "no load count for [$net getName] in: $text"
            }
            set sink_cap 0.0
            set tree_cap 0.0
            set parsed 0
            set in_loads 0
            foreach line [split $text \n] {
                if {[string trim $line] eq "Load pins"} {
                    set in_loads 1
                    continue
                }
                if {!$in_loads || [string trim $line] eq {}} continue
                if {![regexp {^\s*(\S+) \S+ \((\S+)\) ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))? } $line -> pin load_master low high]} {
                    fail "load line of [$net getName] cannot be read: $line"
                }
                set cap [expr {$high ne {} ? $high : $low}]
                if {[dict exists $tree_names [file dirname [string map {\\ {}} $pin]]]} {
                    set tree_cap [expr {$tree_cap + $cap}]
                } else {
                    set sink_cap [expr {$sink_cap + $cap}]
                }
                incr parsed
            }
            if {$parsed != $load_count} {
                fail "[$net getName]: $parsed load lines read, $load_count loads"
            }
            set total [expr {$wire + $sink_cap + $tree_cap}]
            if {$total <= 0.0} {
                fail "[$net getName] drives no capacitance"
            }
            # reach: the farthest load from the driver, Manhattan
            lassign [[output_iterm [lindex $cell 8]] getAvgXY] found x y
            set reach 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found load_x load_y
                set reach [expr {max($reach, abs($x - $load_x) + abs($y - $load_y))}]
            }
            set keys [list $master total]
            set ahead [lindex $cell 9]
            set gate_key [list $clock [expr {$ahead eq {} ? "(root)" : $ahead}]]
            lassign [value_or $gate_split $gate_key {0 0.0 0.0}] gate_cells gate_mw gate_wire
            dict set gate_split $gate_key [list [expr {$gate_cells + 1}] [expr {$gate_mw + $internal + $switching}] \
                [expr {$gate_wire + $wire}]]
            if {$reach > 400 * $dbu} {
                lappend keys "reach > 400 um: $clock [lindex [split $label ,] 0]"
            }
            foreach key $keys {
                foreach {part value} [list cells 1 internal $internal \
                        wire [expr {$switching * $wire / $total}] sink [expr {$switching * $sink_cap / $total}] \
                        tree [expr {$switching * $tree_cap / $total}] wire_pf $wire sink_pf $sink_cap tree_pf $tree_cap] {
                    dict set split $key $part [expr {[value_or [value_or $split $key {}] $part 0.0] + $value}]
                }
            }
        }
        puts "\ntree buffer and delay cell power by load, mW (switching power split over the capacitance driven, pF)"
        puts [format "%-36s %6s %9s %9s %9s %9s %8s %8s %8s" cell cells internal wire "sink pins" "tree pins" \
            wire_pF sink_pF tree_pF]
        set masters_split [lsearch -all -inline -not -glob [dict keys $split] reach*]
        set reach_split [lsearch -all -inline -glob [dict keys $split] reach*]
        foreach key [list {*}[lsort [lsearch -all -inline -not $masters_split total]] total {} {*}[lsort $reach_split]] {
            if {$key eq {}} {
                puts "of which nets whose farthest load stands over 400 um from the driver, by stage:"
                continue
            }
            set row [dict get $split $key]
            puts [format "%-36s %6d %9.3f %9.3f %9.3f %9.3f %8.2f %8.2f %8.2f" [string map {sg13g2_ {}} $key] \
                [expr {int([dict get $row cells])}] [expr {[dict get $row internal]}] [dict get $row wire] \
                [dict get $row sink] [dict get $row tree] [dict get $row wire_pf] [dict get $row sink_pf] \
                [dict get $row tree_pf]]
        }
        puts "\ntree buffer and delay cell power by the gate ahead of them (the trunk gate's own branch down to the group"
        puts "gates counts under the trunk gate), mW"
        puts [format "%-10s %-58s %6s %8s %8s" clock gate cells mW wire_pF]
        foreach {key row} [lsort -stride 2 -index {1 1} -real -decreasing $gate_split] {
            puts [format "%-10s %-58s %6d %8.3f %8.2f" {*}$key {*}$row]
        }
    }

    # sinks by the gate ahead of them, for the gating work
    set group_power [dict create]
    set group_count [dict create]
    foreach sink $sinks {
        set name [lindex [split [lindex $sink 2] /] 0]
        set mw [cell_power $name]
        set key "[lindex $sink 0] [lindex $sink 1] behind [lindex $sink 4]"
        dict set group_power $key [expr {[value_or $group_power $key 0.0] + $mw}]
        dict incr group_count $key
    }
    puts [format "\n%-44s %6s %8s" "sinks" count mW]
    foreach key [lsort [dict keys $group_power]] {
        puts [format "%-44s %6d %8.3f" $key [dict get $group_count $key] [dict get $group_power $key]]
    }
}

# sinks for the record
set sink_file [env_or CLOCK_REPORT_SINKS {}]
if {$sink_file ne {}} {
    file mkdir [file dirname $sink_file]
    set stream [open $sink_file w]
    puts $stream "clock\tgroup\tpin\tarrival_ns\tbehind\tgate\tgate_arrival_ns"
    foreach sink [lsort -index 3 -real $sinks] {
        puts $stream [join [concat [lrange $sink 0 4] [lindex $sink 5]] \t]
    }
    close $stream
}

# targets of the clock work
# The register spread and median are judged on clk, the power on the trees' buffers and delay cells.
lassign [dict get $figures clk registers] count low middle high spread
set targets [list \
    [list "clk register median at most 4.0 ns" [expr {$middle <= 4.0}] [format %.3f $middle]] \
    [list "clk register spread at most 0.5 ns" [expr {$spread <= 0.5}] [format %.3f $spread]] \
    [list "no tree cell only for delay" [expr {$delay_cells == 0}] $delay_cells]]
if {$network_mw ne {}} {
    lappend targets [list "tree buffers and delay cells at most 2.585 mW" [expr {$network_mw <= 2.585}] \
        [format %.3f $network_mw]]
}
puts ""
set unmet 0
foreach target $targets {
    lassign $target text met figure
    puts [format "target %-48s %-6s %s" $text [expr {$met ? "met" : "UNMET"}] $figure]
    if {!$met} {
        incr unmet
    }
}
if {[env_or CLOCK_REPORT_TARGETS 0] && $unmet > 0} {
    fail "$unmet of [llength $targets] targets unmet"
}
puts "clock_report: PASS"
