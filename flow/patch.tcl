# functional patch on the released database
# The changed registers' fan-in cones come from the resynthesised netlist (flow/patch_cone.tcl) and are copied in
# beside the old ones. Every register keeps its cell and place, the old cone gates that lose their last load are
# removed, and only the new cells are placed. The nets whose pins changed are routed again.
read_db $::env(PATCH_BASE)/6_final.odb
set output 6_1_patch
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/eco_procs.tcl
source flow/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::clock_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set drc_report $::env(FLOW_WORK)/${output}_drc.rpt

stamp start
remove_fillers
route_blockages
set placed [record_placement]
set signatures_before [net_signatures]

# gates in the fan-in of a net, up to registers, macros, pads and ports
proc cone_cells {net} {
    set cells {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL" || [is_boundary [[$driver getInst] getMaster]]} continue
        set cell [$driver getInst]
        lappend cells $cell
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
    return $cells
}

# A cone input is taken from the register's output net or from a buffered copy of it, whichever is driven nearest
# the patched register: a signal from the far channel then arrives through its bridge repeaters.
proc source_net {inst_name pin_name near} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: $inst_name is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    lassign $near x y
    set best $net
    set best_distance inf
    set todo [list $net]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$load getMaster] getName]]} {
                lappend todo [[$load findITerm X] getNet]
            }
        }
    }
    return $best
}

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

source $::env(FLOW_WORK)/patch_cones.tcl
set added {}
set removed {}
dict for {register cone_output} $patch_outputs {
    set flop [$block findInst $register]
    if {$flop eq "NULL"} {
        error "patch: register $register is not in the database"
    }
    set near [$flop getLocation]
    set data [$flop findITerm D]
    set old_cone {}
    foreach cell [cone_cells [$data getNet]] {
        lappend old_cone [$cell getName]
    }

    # nets of the new cone
    set nets [dict create]
    dict for {name cell} $patch_cells {
        foreach {pin net_name} [lindex $cell 1] {
            if {[dict exists $nets $net_name]} continue
            if {[dict exists $patch_boundary $net_name]} {
                set source [dict get $patch_boundary $net_name]
                if {[lindex $source 0] ne "pin"} {
                    error "patch: cone input $net_name comes from a port, which the patch does not handle"
                }
                dict set nets $net_name [source_net [lindex $source 1] [lindex $source 2] $near]
            } else {
                set new_name patch_net[string trim $net_name _]
                dict set nets $net_name [odb::dbNet_create $block $new_name]
            }
        }
    }

    # gates of the new cone, at the register until they are placed
    dict for {name cell} $patch_cells {
        lassign $cell master_name pins
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master patch[string trim $name _]]
        foreach {pin net_name} $pins {
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        $inst setLocation {*}$near
        lappend added [$inst getName]
    }
    $data disconnect
    $data connect [dict get $nets $cone_output]

    # old gates without a load
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach cell_name $old_cone {
            set cell [$::block findInst $cell_name]
            if {$cell eq "NULL"} continue
            set loaded 0
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                    set loaded 1
                }
            }
            if {$loaded} continue
            set outputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [$iterm getNet]
                }
            }
            lappend removed [$cell getName]
            odb::dbInst_destroy $cell
            foreach net $outputs {
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            set sweeping 1
        }
    }
    puts "patch: $register: [dict size $patch_cells] gates copied, old cone of [llength $old_cone] cells"
}
puts "patch: [llength $added] cells added: [join $added { }]"

# Each new gate is moved to the mean place of the pins that it connects to, over a few rounds, so that a gate of the
# copied cone stands near its inputs and loads rather than at the register: on run 30's first patch every gate stood
# beside u_dt_seq.pending_frame, 200 to 300 um from the remaining registers whose nets it loaded, and the routed
# patch read -0.472 ns of setup at slow.
for {set round 0} {$round < 20} {incr round} {
    foreach name $added {
        set inst [$block findInst $name]
        set x 0
        set y 0
        set pins 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] other_x other_y
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr pins
            }
        }
        if {$pins > 0} {
            $inst setLocation [expr {$x / $pins}] [expr {$y / $pins}]
        }
    }
}

# Each new gate then takes the free site nearest that place where its pins are open, as a spare does.
set occupied [spare_occupancy]
foreach name $added {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set distance [place_in_free_site $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] \
        occupied [pin_stretches $master {INPUT OUTPUT}]]
    $inst setPlacementStatus PLACED
    puts [format "patch: %s placed %.2f um from the middle of its pins" $name [expr {double($distance) / $dbu}]]
}
puts "patch: [llength $removed] cells removed: [join $removed { }]"
stamp patched

# placement of the new cells, spare cells in the free sites left, and routes of the changed nets
place_and_route_changes $placed $signatures_before {
    place_spares
    stamp spares
}
report_checks -path_delay max -group_path_count 3 -scenes func_slow -fields {cap slew fanout} -digits 3
