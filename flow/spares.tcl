# spare cell clusters for metal-only fixes

# contents of one cluster: kind, cell, count
set ::spare_contents {
    inv   sg13g2_inv_1   4
    nand2 sg13g2_nand2_1 3
    nor2  sg13g2_nor2_1  2
    nand3 sg13g2_nand3_1 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    a22oi sg13g2_a22oi_1 1
    mux2  sg13g2_mux2_1  1
    xor2  sg13g2_xor2_1  1
    xnor2 sg13g2_xnor2_1 1
    buf4  sg13g2_buf_4   1
    flop  sg13g2_dfrbp_1 1
}
set ::spare_tie_cell sg13g2_tielo
# the constraints' fanout limit
set ::spare_tie_loads 8
set ::spare_columns 10
set ::spare_bound_um 300

# planned centres
# The channels are the gaps between the bands of macros, and their rows give the height that cells may use. Each
# channel gets two lines of clusters at a quarter and three quarters of that height, in equal columns over the core
# width. A gap between the macros of a band that still holds rows (the bridge through R1 and R4) gets one cluster.
proc spare_centres {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # macro bands, from south
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set bands {}
    foreach outline [lsort -integer -index 1 $outlines] {
        lassign $outline x0 y0 x1 y1
        if {[llength $bands] > 0 && $y0 <= [lindex $bands end 1] + [lindex $bands end 2]} {
            lassign [lindex $bands end] low high gap members
            lset bands end [list $low [expr {max($high, $y1)}] $gap [lappend members $outline]]
        } else {
            # macros closer than a tenth of their own height belong to one band (R2 and R3 stand 4.8 um apart)
            lappend bands [list $y0 $y1 [expr {($y1 - $y0) / 10}] [list $outline]]
        }
    }

    # channels: rows between two bands
    set rows [$block getRows]
    set channels {}
    foreach lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] {
        set bottom {}
        set top {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] >= [lindex $lower 1] && [$box yMax] <= [lindex $upper 0]} {
                set bottom [expr {$bottom eq {} ? [$box yMin] : min($bottom, [$box yMin])}]
                set top [expr {$top eq {} ? [$box yMax] : max($top, [$box yMax])}]
            }
        }
        if {$bottom ne {}} {
            lappend channels [list $bottom $top]
        }
    }
    if {[llength $channels] != 2} {
        error "spares: [llength $channels] channels found between the macro bands, 2 expected"
    }

    set centres {}
    set pitch [expr {double([$core dx]) / $::spare_columns}]
    foreach channel $channels letter {s n} {
        lassign $channel bottom top
        foreach line {a b} fraction {0.25 0.75} {
            set y [expr {round($bottom + $fraction * ($top - $bottom))}]
            for {set column 0} {$column < $::spare_columns} {incr column} {
                set x [expr {round([$core xMin] + ($column + 0.5) * $pitch)}]
                lappend centres [format "%s%s%02d" $letter $line $column] $x $y
            }
        }
    }

    # bridge gaps that hold rows
    foreach band $bands {
        set members [lsort -integer -index 0 [lindex $band 3]]
        foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
            set x0 [lindex $left 2]
            set x1 [lindex $right 0]
            if {$x1 <= $x0} continue
            set box {}
            foreach row $rows {
                set row_box [$row getBBox]
                if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1 \
                        && [$row_box yMin] >= [lindex $band 0] && [$row_box yMax] <= [lindex $band 1]} {
                    if {$box eq {}} {
                        set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
                    } else {
                        lassign $box bx0 by0 bx1 by1
                        set box [list [expr {min($bx0, [$row_box xMin])}] [expr {min($by0, [$row_box yMin])}] \
                            [expr {max($bx1, [$row_box xMax])}] [expr {max($by1, [$row_box yMax])}]]
                    }
                }
            }
            if {$box eq {}} continue
            lassign $box bx0 by0 bx1 by1
            set side [expr {$by1 <= [lindex $channels 0 0] ? "s" : ($by0 >= [lindex $channels end 1] ? "n" : "m")}]
            lappend centres ${side}br [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]
        }
    }
    return $centres
}

# occupied stretches of each row height, for the free-site search
proc spare_occupancy {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getBBox] dy]
    set heights [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]
    set occupied [dict create]
    foreach y $heights {
        dict set occupied $y {}
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            error "spares: filler [$inst getName] is still placed, fillers must be removed first"
        }
        if {[$master isCore] || [$master isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach box $boxes {
        set index [lsearch -sorted -integer -bisect $heights [expr {[$box yMin] - $row_height}]]
        for {set index [expr {max($index, 0)}]} {$index < [llength $heights]} {incr index} {
            set y [lindex $heights $index]
            if {$y >= [$box yMax]} break
            if {$y + $row_height > [$box yMin]} {
                dict lappend occupied $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    dict for {y stretches} $occupied {
        dict set occupied $y [lsort -integer -index 0 $stretches]
    }
    return $occupied
}

# one cluster: cells in the free sites nearest its centre, tie cells, tie nets
proc place_spare_cluster {name x y occupied_name} {
    upvar $occupied_name occupied
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # cells, widest first, so that the flip-flop finds room nearest the centre
    set cells {}
    set inputs 0
    foreach {kind cell count} $::spare_contents {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell in the libraries"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${name}_${kind}_$index $master]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                incr inputs $count
            }
        }
    }
    set tie_master [$db findMaster $::spare_tie_cell]
    set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
    for {set index 0} {$index < $ties} {incr index} {
        lappend cells [list spare_${name}_tie_$index $tie_master]
    }
    set cells [lsort -command {apply {{a b} {
        expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
    }}} $cells]

    # free-site search in the rows round the centre, in a window that is widened until the cell fits
    set placed {}
    set farthest 0
    foreach entry $cells {
        lassign $entry inst_name master
        set width [$master getWidth]
        set best {}
        for {set window 40} {$window <= 320 && $best eq {}} {set window [expr {$window * 2}]} {
            set reach [expr {$window * $dbu}]
            foreach row [$block getRows] {
                set box [$row getBBox]
                set row_y [$box yMin]
                set row_centre [expr {$row_y + [$box dy] / 2}]
                if {abs($row_centre - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
                set origin [$box xMin]
                set site [[$row getSite] getWidth]
                set start $origin
                foreach stretch [concat [dict get $occupied $row_y] [list [list [$box xMax] [$box xMax]]]] {
                    lassign $stretch used_start used_end
                    set gap_end [expr {min($used_start, [$box xMax])}]
                    if {$gap_end > $x - $reach && $start < $x + $reach} {
                        set left [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
                        set right [expr {$origin + (($gap_end - $width - $origin) / $site) * $site}]
                        if {$gap_end - $width >= $origin && $right >= $left} {
                            set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
                            set spot [expr {min(max($wanted, $left), $right)}]
                            set cost [expr {abs($spot + $width / 2 - $x) + abs($row_centre - $y)}]
                            if {$best eq {} || $cost < [lindex $best 0]} {
                                set best [list $cost $spot $row_y [$row getOrient]]
                            }
                        }
                    }
                    set start [expr {max($start, $used_end)}]
                }
            }
        }
        if {$best eq {}} {
            error "spares: no free site for $inst_name within 320 um of cluster $name"
        }
        lassign $best cost spot row_y orient
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $spot $row_y
        # Spares are FIRM, so that the legalisation of a patch's own cells leaves them and their tie routes in place.
        $inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list $spot [expr {$spot + $width}]]
        dict set occupied $row_y [lsort -integer -index 0 [dict get $occupied $row_y]]
        lappend placed $inst
        set farthest [expr {max($farthest, $cost)}]
    }

    # inputs tied low, outputs left open
    set tie_index 0
    set loads 0
    set net {}
    set nets {}
    foreach inst $placed {
        if {[[$inst getMaster] getName] eq $::spare_tie_cell} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {$net eq {} || $loads == $::spare_tie_loads} {
                set net [odb::dbNet_create $block spare_${name}_low_$tie_index]
                set tie [$block findInst spare_${name}_tie_$tie_index]
                foreach tie_iterm [$tie getITerms] {
                    if {[$tie_iterm isOutputSignal]} {
                        $tie_iterm connect $net
                    }
                }
                lappend nets $net
                incr tie_index
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }

    # The supply pins are connected here, since global_connect leaves a dont_touch cell alone: run 30's sign-off found
    # all 1,932 supply pins of the spares on no net. The clock trees are built by now: a spare flip-flop marked
    # dont_touch stops clock_tree_synthesis (ODB-0370).
    set block [ord::get_db_block]
    set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[dict exists $supplies $type]} {
                $iterm connect [dict get $supplies $type]
            }
        }
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    return [expr {double($farthest) / $dbu}]
}

proc place_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: [$inst getName] is already placed"
        }
    }
    set occupied [spare_occupancy]
    set centres [spare_centres]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "spares: %d clusters, %d columns a channel" [expr {[llength $centres] / 3}] $::spare_columns]
    set worst 0.0
    foreach {name x y} $centres {
        set farthest [place_spare_cluster $name $x $y occupied]
        puts [format "spares: cluster %-5s centre %8.2f %8.2f, farthest cell %5.2f um from it" $name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $farthest]
        set worst [expr {max($worst, $farthest)}]
    }
    puts [format "spares: every cell within %.2f um of its cluster's centre" $worst]
    global_connect

    # count by kind
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_[^_]+_([^_]+)_[0-9]+$} [$inst getName] -> kind]} {
            dict incr counts "$kind [[$inst getMaster] getName]"
        }
    }
    set total 0
    foreach key [lsort [dict keys $counts]] {
        puts [format "spares: %-6s %-16s %5d" {*}$key [dict get $counts $key]]
        incr total [dict get $counts $key]
    }
    puts "spares: $total cells"
    check_placement -verbose
    puts "spares: check_placement passed"
}
