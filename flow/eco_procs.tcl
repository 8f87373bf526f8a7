source flow/keep_wires.tcl

proc stamp {step} {
    puts "eco: $step at [clock format [clock seconds] -format %T]"
}

# extracted parasitics at both corners
proc extract_both_corners {} {
    set spef $::env(FLOW_WORK)/$::output.spef
    set_lef_cut_resistances
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_corner_parasitics $spef
}

proc report_state {} {
    foreach mode $::modes {
        foreach corner {slow fast} {
            set scene [sta::find_scene ${mode}_$corner]
            set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
            set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
            puts [format "eco: %s %s worst setup %.3f ns, worst hold %.3f ns" $mode $corner $setup $hold]
        }
    }
    puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violators"
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# pins of each signal net, with their cells' masters and places
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# insert_buffer appends the same number to the cell's and the net's names, so that a net named like its buffer is a
# cell and a signal of one name in the netlist, which sign-off's netlist reader refuses: run 16's SPI test clock delay
# made test_clock_delay35586 both. Such nets are renamed.
proc rename_clashing_nets {} {
    set renamed 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$::block findInst $name] ne "NULL"} {
            $net rename "${name}_net"
            incr renamed
        }
    }
    puts "eco: $renamed nets named like a cell renamed"
}

# placement before a change
proc record_placement {} {
    set placed [dict create]
    foreach inst [$::block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $placed
}

# legalise new and resized cells only
proc place_new_cells {placed} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        lassign [dict get $placed $name] master location status
        if {$status eq "PLACED" && $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# reroute every net whose pins changed or moved
# One pin of each such net is connected again, so that the global router takes the net as changed. The incremental
# router takes only nets that change while it runs, and a net that has no guide when it starts stays without one
# even when its pins are connected again: run 14's ECO left 218 such nets from its repairs without a wire. Each net
# without a guide is therefore made again under its own name, with its pins moved over, as the repair does when it
# splits a net while the router runs.
proc recreate_net {net} {
    set name [$net getName]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    set sigtype [$net getSigType]
    $net rename "${name}_eco_replaced"
    set new [odb::dbNet_create $::block $name]
    $new setSigType $sigtype
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new
    }
    foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $new
    }
    odb::dbNet_destroy $net
}

proc reroute_changed_nets {signatures_before} {
    set dirty 0
    set recreated 0
    dict for {name pins} [net_signatures] {
        set net [$::block findNet $name]
        set guided [expr {[llength [$net getGuides]] > 0}]
        set changed [expr {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins}]
        if {!$changed && ($guided || [$net getWire] ne "NULL")} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {$guided} {
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
            incr dirty
        } else {
            recreate_net $net
            incr recreated
        }
    }
    puts "eco: $dirty changed nets connected again, $recreated nets without a guide made again"
}

# Incremental global routing leaves some of the nets that the repair creates without a guide, and the detailed router
# skips a net without a guide silently: run 14's ECO left 218 nets, most of them from hold and rebuffer cells, with
# no wire and reported no violation. Each such net gets guides over its pins' box, widened by one global-route cell,
# on Metal1 to Metal3.
proc guide_unguided_nets {} {
    set tech [ord::get_db_tech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set metal3 [$tech findLayer Metal3]
    set grid [$::block getGCellGrid]
    set margin [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set guided 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        if {[llength [$net getGuides]] > 0} continue
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        if {[llength $boxes] < 2} continue
        set box [lindex $boxes 0]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set rect [odb::Rect x [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        set guide [odb::dbGuide_create $net $metal1 $metal2 $rect 0]
        $guide setIsConnectedToTerm 1
        odb::dbGuide_create $net $metal2 $metal3 $rect 0
        odb::dbGuide_create $net $metal3 $metal3 $rect 0
        incr guided
    }
    puts "eco: $guided nets without a guide given guides over their pins"
}

# signal nets with two or more pins and no wire
proc count_unrouted_nets {} {
    set unrouted 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    return $unrouted
}

# On a routed database the router can also stop on a pin without an access point (DRT-1231), on nets that the
# repair did not touch. That net's wire is destroyed and the route run again.
proc route_changes {} {
    keep_wires
    guide_unguided_nets
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $::drc_report -droute_end_iter $::end_iteration -verbose 1} message]} {
            stamp detailed_route
            return
        }
        puts "eco: detailed_route stopped: $message"
        set net "NULL"
        if {[regexp {net (\S+)} $message -> name]} {
            set net [$::block findNet $name]
        } elseif {[regexp {[Pp]in (\S+)/(\S+)} $message -> inst_name pin_name]} {
            set inst [$::block findInst $inst_name]
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error $message
        }
        odb::dbWire_destroy [$net getWire]
    }
    error "eco: detailed_route failed three times"
}

# antennas
# Each repair needs another detailed route, so at most three rounds are made. The rounds follow the checker's count:
# repair_antennas returned true with no violation found, and run 16 then spent a detailed route for nothing.
proc mend_antennas {} {
    for {set antenna_round 0} {$antenna_round < 3} {incr antenna_round} {
        check_antennas
        if {[ant::antenna_violation_count] == 0} {
            break
        }
        repair_antennas -ratio_margin 10
        route_changes
    }
    set unrouted [count_unrouted_nets]
    puts "eco: $unrouted signal nets without a wire"
    if {$unrouted > 0} {
        error "eco: $unrouted signal nets are left without a wire"
    }
    check_antennas
    puts "eco: [ant::antenna_violation_count] antenna nets"
    set channel [open $::drc_report]
    puts "eco: [regexp -all {violation type} [read $channel]] routing violations"
    close $channel
    check_placement -verbose
    stamp antennas
}

# placement of new and resized cells, routes of every net whose pins changed or moved, the database, and its timing
# Round 2 of run 15 spent 69 minutes in the incremental router's maze iterations and was stopped. The iterations are
# bounded, and congestion that remains is left to the detailed router, which reports any violation.
# Cells that must not move or be reconnected (spares) are added by the script 'before_route' once the changed nets are
# marked, since a net without a guide is made again by reconnecting its pins, which a dont_touch cell refuses (ODB-0370).
proc place_and_route_changes {placed signatures_before {before_route ""}} {
    global_route -start_incremental
    place_new_cells $placed
    stamp placed
    reroute_changed_nets $signatures_before
    uplevel #0 $before_route
    global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
        -congestion_report_file $::env(FLOW_WORK)/${::output}_congestion.rpt
    stamp global_route
    route_changes
    mend_antennas
    rename_clashing_nets
    write_db $::env(FLOW_WORK)/$::output.odb
    extract_both_corners
    stamp extracted
    report_state
}

# cone ends: registers, latches, clock gates, SRAMs and pads
proc is_boundary {master} {
    return [expr {[$master isBlock] || [$master isPad] || [$master isSequential]
        || [regexp {^sg13g2_(s?dfrbp|dll|dlh|slgcp|lgcp|sdfrbp)} [$master getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}
