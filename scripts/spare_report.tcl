proc fail {text} {
    puts "spare_report: FAIL $text"
    exit 1
}

set design [expr {[info exists ::env(SPARE_REPORT_ODB)] ? $::env(SPARE_REPORT_ODB) : "build/flow/6_final.odb"}]
if {![file exists $design]} {
    fail "$design does not exist"
}
# A DEF carries no dont_touch, so only a database can show whether the spares are protected.
if {[file extension $design] ne ".odb"} {
    fail "$design is not a database (.odb)"
}
read_db $design
source flow/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_report: $design"

# plan
set planned [dict create]
set inputs 0
foreach {kind cell count} $::spare_contents {
    dict set planned $kind [list $cell $count]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        fail "no cell $cell in the libraries"
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs $count
        }
    }
}
dict set planned tie [list $::spare_tie_cell [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]]
if {[info exists ::env(SPARE_REPORT_CLUSTERS)]} {
    set expected $::env(SPARE_REPORT_CLUSTERS)
} elseif {[catch {spare_centres} centres]} {
    fail "no planned centres: $centres"
} else {
    set expected [expr {[llength $centres] / 3}]
}

# spares and logic cells
# Logic cells are the core cells less buffers, delay cells, tie cells and spares.
set problems {}
set clusters [dict create]
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
            lappend problems "$name is not named spare_<cluster>_<kind>_<index>"
        } elseif {![dict exists $planned $kind]} {
            lappend problems "$name is of kind $kind, which the plan does not hold"
        } elseif {[lindex [dict get $planned $kind] 0] ne $cell} {
            lappend problems "$name is $cell, the plan gives [lindex [dict get $planned $kind] 0]"
        } else {
            dict lappend clusters $cluster [list $kind $inst]
        }
        continue
    }
    if {[$master getType] ne "CORE" || [regexp {^sg13g2_(buf_|dlygate|tie)} $cell]} continue
    lappend logic $inst
}
if {[llength $logic] == 0} {
    fail "no logic cells in $design"
}

# each cluster: contents, placement, ties, open outputs, dont_touch
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set complete [dict create]
set found [dict create]
set used_kinds [dict create]
set used_cells {}
set rows {}
foreach cluster [lsort [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    set cluster_problems {}
    set cluster_used 0
    set counts [dict create]
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        dict incr found $kind
    }
    dict for {kind plan} $planned {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$count != [lindex $plan 1]} {
            lappend cluster_problems "$kind $count of [lindex $plan 1]"
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member kind inst
        set name [$inst getName]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend cluster_problems "$name is not placed"
        }
        if {![$inst isDoNotTouch]} {
            lappend cluster_problems "$name is not dont_touch"
        }
        lassign [cell_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]

        # A spare is free with every input on its cluster's tie cells and its output open, and used with no input on
        # a tie cell, every input driven and its output loaded. Anything between is a fault.
        set tied_inputs {}
        set logic_inputs {}
        set driven_outputs {}
        set cell_problems {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin "$name/[$mterm getName]"
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net eq "NULL"} continue
                set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                if {$kind eq "tie"} {
                    if {![$net isDoNotTouch]} {
                        lappend cell_problems "tie net [$net getName] is not dont_touch"
                    }
                    if {$others > $::spare_tie_loads} {
                        lappend cell_problems "$pin drives $others loads, at most $::spare_tie_loads"
                    }
                } elseif {$others > 0} {
                    lappend driven_outputs "$pin drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend cell_problems "$pin is not connected"
                continue
            }
            set tied 0
            set driven 0
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driven 1
                if {[string match spare_${cluster}_tie_* [[$driver getInst] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                lappend tied_inputs $pin
                continue
            }
            lappend logic_inputs "$pin is on [$net getName], not on a tie cell of its cluster"
            if {!$driven && [llength [$net getBTerms]] == 0} {
                lappend cell_problems "$pin is on [$net getName], which nothing drives"
            }
        }
        if {$kind ne "tie" && [llength $tied_inputs] == 0 && [llength $logic_inputs] > 0 \
                && [llength $driven_outputs] > 0 && [llength $cell_problems] == 0} {
            incr cluster_used
            dict incr used_kinds $kind
            lappend used_cells [list $name [lindex [split [lindex $driven_outputs 0]] end]]
        } else {
            lappend cluster_problems {*}$cell_problems {*}$logic_inputs {*}$driven_outputs
        }
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set spread 0.0
    foreach member $members {
        lassign [cell_centre [lindex $member 1]] x y
        set spread [expr {max($spread, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {[llength $cluster_problems] == 0 && $cluster_used == 0} {
        dict set complete $cluster $centre
    }
    foreach problem $cluster_problems {
        lappend problems "cluster $cluster: $problem"
    }
    if {[llength $cluster_problems] > 0} {
        set state incomplete
    } elseif {$cluster_used > 0} {
        set state "$cluster_used used"
    } else {
        set state complete
    }
    lappend rows [list $cluster {*}$centre [llength $members] $spread $state]
}

# spares by kind
set spare_cells 0
puts [format "%-8s %-16s %12s %8s %6s %6s" kind cell "per cluster" found used left]
dict for {kind plan} $planned {
    set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    set used [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
    puts [format "%-8s %-16s %12d %8d %6d %6d" $kind {*}$plan $count $used [expr {$count - $used}]]
    if {$kind ne "tie"} {
        incr spare_cells $count
    }
}
set ties [expr {[dict exists $found tie] ? [dict get $found tie] : 0}]
puts [format "%d spare cells (%.2f%% of %d logic cells) and %d tie cells in %d clusters, %d complete, %d planned" \
    $spare_cells [expr {100.0 * $spare_cells / [llength $logic]}] [llength $logic] $ties [dict size $clusters] \
    [dict size $complete] $expected]
puts [format "%d spares used, %d left" [llength $used_cells] [expr {$spare_cells - [llength $used_cells]}]]
foreach entry $used_cells {
    puts [format "used %s drives %s" {*}$entry]
}
puts [format "\n%-8s %9s %9s %6s %10s  %s" cluster x_um y_um cells spread_um state]
foreach row $rows {
    lassign $row cluster x y cells spread state
    puts [format "%-8s %9.2f %9.2f %6d %10.2f  %s" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] $cells \
        [expr {$spread / $dbu}] $state]
}
if {[dict size $clusters] != $expected} {
    lappend problems "[dict size $clusters] clusters found, $expected planned"
}

# farthest logic cell from the nearest complete cluster
set farthest_cell {}
set farthest -1.0
set units [dict create]
if {[dict size $complete] > 0} {
    set centres [dict values $complete]
    set names [dict keys $complete]
    foreach inst $logic {
        lassign [cell_centre $inst] x y
        set nearest {}
        foreach centre $centres name $names {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $name]
            }
        }
        lassign $nearest distance name
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_cell [list [$inst getName] $x $y $name]
        }
        if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] \
                && (![dict exists $units $unit] || [lindex [dict get $units $unit] 0] < $distance)} {
            dict set units $unit [list $distance [$inst getName] $name]
        }
    }
    puts [format "\n%-24s %10s  %-8s %s" unit farthest_um cluster cell]
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] distance name cluster
        puts [format "%-24s %10.2f  %-8s %s" $unit [expr {$distance / $dbu}] $cluster $name]
    }
    lassign $farthest_cell name x y cluster
    puts [format "\nfarthest logic cell %s at (%.2f, %.2f) um, %.2f um from cluster %s, bound %s um" $name \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$farthest / $dbu}] $cluster $::spare_bound_um]
    if {$farthest > $::spare_bound_um * $dbu} {
        lappend problems [format "logic cell %s stands %.2f um from the nearest complete cluster, over %s um" $name \
            [expr {$farthest / $dbu}] $::spare_bound_um]
    }
} else {
    lappend problems "no complete cluster"
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "FAIL: $problem"
    }
    if {[llength $problems] == 1} {
        fail [lindex $problems 0]
    }
    fail "[llength $problems] problems, the first: [lindex $problems 0]"
}
puts "spare_report: PASS"
