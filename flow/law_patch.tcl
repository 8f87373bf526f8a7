# metal-only patch on release 1.2's final database: mu-law magnitude by one's complement
# No cell is added, removed, resized or moved. Two spare cells of the nearest complete cluster are connected, fourteen
# input pins of the compressor's gates are moved to other nets, and only the nets whose pins changed are routed again.
read_db $::env(PATCH_BASE)/6_final.odb
set output 6_1_patch
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/eco_procs.tcl
source flow/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New routes are guided below Metal5, so that Metal5, Via4 and the top metals keep release 1.2's masks. The router's
# layer range itself cannot be lowered, since it refuses the kept guides on Metal5 (DRT-0155).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::clock_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.99
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set drc_report $::env(FLOW_WORK)/${output}_drc.rpt

proc fail {text} {
    error "law_patch: $text"
}

proc pin_net {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "$inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$inst_name/$pin_name is not connected"
    }
    return [$iterm getNet]
}

stamp start
set placed [record_placement]
set signatures_before [net_signatures]

# rewired pins: instance, pin, its net in release 1.2, and a pin already on the new net
# Release 1.2 forms each magnitude bit m[i] of a negative value as the two's complement from nets s[i] ^ sign, which
# are the one's complement bits that the reference encoder needs. Each gate that made m[i] takes the net s[i] ^ sign
# (or its inverse) on the pin that carried the borrow term, and then passes s[i] ^ sign. Bit 13 of the one's complement
# is always 0, so the limit flag takes its other input alone. Bit 7 enters the limit logic directly.
set rewires {
    _162986_ B1 _080809_ _162986_ A2   2
    _162900_ B1 _080813_ _162900_ A2   3
    _162990_ B1 _080817_ _162990_ A2   4
    _162912_ B1 _080871_ _162912_ A2   5
    _162931_ B1 _080821_ _162931_ A2   6
    _162983_ A1 _080825_ _162941_ A    7
    _162937_ B1 _080827_ _162937_ A2   8
    _162880_ B1 _080839_ _162880_ A2   9
    _163018_ B1 _080882_ _163018_ A2   10
    _162926_ B  _080885_ _162889_ A2   11
    _162958_ A  _080917_ place36970 X  12
    _162968_ B  _080927_ _162968_ A    13
}

# spare gates: kind, output net name, inputs (pin, a pin already on the input net), the pin that its output feeds
# The carry into bit 2 of the biased magnitude needs ~(s[0] ^ sign), and bit 1 of the biased magnitude is s[1] ^ s[0]
# for either sign; release 1.2 has neither net. The xor2 takes the inverted sign and the xnor2 the inverted s[0], so
# that no driver passes the constraints' fanout of 8: the two buffered copies of the sign hold 7 loads each before the
# patch and gain one each from bits 11 and 12.
set spare_gates {
    xor2  law_patch_magnitude0_n {A {_162842_ B} B {_162915_ Y}} {_162888_ B1 _080847_}
    xnor2 law_patch_biased1      {A {_162886_ Y} B {_162842_ A}} {_164733_ B _080805_}
}

# every pin as release 1.2 left it
foreach {inst_name pin_name old_name new_inst new_pin bit} $rewires {
    set old [pin_net $inst_name $pin_name]
    if {[$old getName] ne $old_name} {
        fail "$inst_name/$pin_name is on [$old getName], release 1.2 has $old_name"
    }
    pin_net $new_inst $new_pin
}
foreach {kind net_name inputs load} $spare_gates {
    lassign $load inst_name pin_name old_name
    if {[[pin_net $inst_name $pin_name] getName] ne $old_name} {
        fail "$inst_name/$pin_name is not on $old_name"
    }
}

# nearest complete cluster
# A cluster is complete while every one of its cells has all inputs on its tie nets and no output connected.
proc cluster_complete {cluster} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match spare_${cluster}_* [$inst getName]]} continue
        incr count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && ![string match spare_${cluster}_tie_* [$inst getName]]} {
                    return 0
                }
            } elseif {$net eq "NULL" || ![string match spare_${cluster}_low_* [$net getName]]} {
                return 0
            }
        }
    }
    return [expr {$count > 0}]
}

set loads {}
foreach {kind net_name inputs load} $spare_gates {
    lappend loads [lindex $load 0]
}
set x 0
set y 0
foreach name $loads {
    lassign [[$block findInst $name] getLocation] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
}
set best ""
set best_distance inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_xnor2_0$} [$inst getName] -> cluster]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance && [cluster_complete $cluster]} {
        set best $cluster
        set best_distance $distance
    }
}
if {$best eq ""} {
    fail "no complete spare cluster is left"
}
puts [format "law_patch: cluster %s, %.1f um from the compressor gates" $best [expr {$best_distance / double($dbu)}]]

# The used cluster's cells and tie nets are freed for reconnection and protected again once they are routed.
set protected {}
foreach inst [$block getInsts] {
    if {[string match spare_${best}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend protected $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_${best}_low_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend protected $net
    }
}

global_route -start_incremental

# rewires
set changed_nets {}
foreach {inst_name pin_name old_name new_inst new_pin bit} $rewires {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set new [pin_net $new_inst $new_pin]
    $iterm disconnect
    $iterm connect $new
    lappend changed_nets $old_name [$new getName]
    puts "law_patch: bit $bit: $inst_name/$pin_name from $old_name to [$new getName]"
}

# spare gates
set used {}
foreach {kind net_name inputs load} $spare_gates {
    set spare [$block findInst spare_${best}_${kind}_0]
    if {$spare eq "NULL"} {
        fail "spare_${best}_${kind}_0 is not in the database"
    }
    foreach {pin source} $inputs {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        set net [pin_net {*}$source]
        $iterm disconnect
        $iterm connect $net
        lappend changed_nets [$tie getName] [$net getName]
    }
    set net [odb::dbNet_create $block $net_name]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lassign $load inst_name pin_name old_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
    lappend changed_nets $old_name $net_name
    lappend used [$spare getName]
    puts "law_patch: [$spare getName] drives $net_name into $inst_name/$pin_name"
}

# Gates whose output lost its last load stay in place with every input driven, and their output is left open, as a
# spare's is.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set opened {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        fail "$name has neither driver nor load"
    }
    set gate [$driver getInst]
    if {[string match spare_* [$gate getName]]} {
        # a tie cell whose every load was taken keeps its net
        continue
    }
    $driver disconnect
    odb::dbNet_destroy $net
    lappend opened [$gate getName]
}
puts "law_patch: [llength $opened] gates left without a load: [join $opened { }]"
stamp patched

# Nothing moved or changed size.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        fail "$name was added"
    }
    lassign [dict get $placed $name] master location status
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        fail "$name was changed or moved"
    }
}
if {[dict size $placed] != [llength [$block getInsts]]} {
    fail "cells were removed"
}

# routes of the changed nets
reroute_changed_nets $signatures_before
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(FLOW_WORK)/${output}_congestion.rpt
foreach item $protected {
    $item setDoNotTouch 1
}
stamp global_route
route_changes
stamp detailed_route

# Diodes would be new cells, so an antenna violation stops the patch.
check_antennas
if {[ant::antenna_violation_count] > 0} {
    fail "[ant::antenna_violation_count] antenna violations on the changed nets"
}
set unrouted [count_unrouted_nets]
if {$unrouted > 0} {
    fail "$unrouted signal nets are left without a wire"
}
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "law_patch: $violations routing violations"
if {$violations > 0} {
    fail "$violations routing violations, in $drc_report"
}
check_placement -verbose

# changed nets
set rerouted {}
dict for {name pins} [net_signatures] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
        lappend rerouted $name
    }
}
puts "law_patch: [llength $rerouted] nets with changed pins: [join [lsort $rerouted] { }]"
puts "law_patch: spares used: [join $used { }]"

write_db $::env(FLOW_WORK)/$output.odb
extract_both_corners
stamp extracted
report_state
report_checks -path_delay max -group_path_count 3 -scenes func_slow -fields {cap slew fanout} -digits 3
report_checks -path_delay max -from [get_cells u_suppressor.out_sample*] -to [get_cells u_dt_seq.sout_code*] \
    -scenes func_slow -fields {cap slew fanout} -digits 3
