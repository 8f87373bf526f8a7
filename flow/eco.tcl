read_db $::env(FLOW_WORK)/5_2_route.odb
source flow/corners.tcl
source flow/rebuffer_chains.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the SDC leaves the clocks ideal, so the built trees are propagated here
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc stamp {step} {
    puts "eco: $step at [clock format [clock seconds] -format %T]"
}

# extracted parasitics at both corners
proc extract_both_corners {} {
    set spef $::env(FLOW_WORK)/5_3_eco.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc report_state {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        puts [format "eco: %s worst setup %.3f ns, worst hold %.3f ns" $corner $setup $hold]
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

# routing settings of the global and detailed route stages
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set drc_report $::env(FLOW_WORK)/5_3_eco_drc.rpt

stamp start
estimate_parasitics -placement

# Extraction reorders every wire, and the router then misreads the wires that it keeps: on run 12 the first pass
# saw 821,282 shorts and spacing and area errors. The routed wires are copied before the first extraction and put
# back after it.
set routed_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
}
extract_both_corners
dict for {name copy} $routed_wires {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
}
stamp extracted
report_state

# placement before repair
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set signatures_before [net_signatures]
stamp recorded

# repair at extracted parasitics
# Nets that the resizer changes are estimated from placement, every other net keeps its extracted parasitics.
# test_mode and scan_en are freed as at placement, so that their trees are repaired too (on run 12 the scan_en tree
# kept a 2.94 ns slew at the SCE pins)
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
stamp repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering
stamp repair_setup
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins pad_s_scan_en/p2c]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins pad_s_scan_en/p2c]
stamp repair_hold
report_state

# legalise new and resized cells only
# Incremental global routing starts after the repairs: while it runs, each removed buffer merges the routes of
# two nets, and that fails on a detailed-routed database (GRT-0703).
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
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
stamp placed

# reroute every net whose pins changed or moved
# One pin of each such net is connected again, so that the global router takes the net as changed.
set dirty 0
dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr dirty
}
puts "eco: $dirty nets to reroute"
global_route -end_incremental -congestion_report_file $::env(FLOW_WORK)/5_3_congestion.rpt
stamp global_route

# detailed routing
# The router misreads a kept wire that turns onto a point with a wire extension, as its own accesses to off-grid
# macro and pad pins do, and stops on the diagonal that it sees (DRT-1010). Such wires are destroyed before each
# route, so that their nets are routed again.
proc destroy_extended_wires {} {
    set destroyed 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set extended 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set extended 1
                break
            }
        }
        if {$extended} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: $destroyed wires with extensions destroyed"
}

# On a routed database the router can also stop on a pin without an access point (DRT-1231), on nets that the
# repair did not touch. That net's wire is destroyed and the route run again.
proc route_changes {} {
    destroy_extended_wires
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
route_changes

# antennas
# Each repair needs another detailed route, so at most three rounds are made.
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas -ratio_margin 10]} {
        break
    }
    route_changes
}
check_antennas
puts "eco: [ant::antenna_violation_count] antenna nets"
set channel [open $drc_report]
puts "eco: [regexp -all {violation type} [read $channel]] routing violations"
close $channel
check_placement -verbose
stamp antennas

write_db $::env(FLOW_WORK)/5_3_eco.odb

# routed timing
extract_both_corners
stamp extracted
report_state
