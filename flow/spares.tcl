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

# Metal2 tracks that the kept routes use
# A new cell is placed only where no kept route uses, within the cell's row, a Metal2 track over a pin that it
# connects. The detailed router otherwise lands its via on a kept wire and clears the short by routing that
# neighbour again: on run 30 the patch moved the routes of 630 nets whose pins it did not change, 471 of them off a new
# cell's pin. A track counts as used where a via on it would come within spacing of a route shape, supplies included.
proc route_blockages {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set tracks [[$block findTrackGrid $metal2] getGridX]
    set ::track_origin [lindex $tracks 0]
    set ::track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set ::track_margin [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]
    set ::row_height [[[lindex [$block getRows] 0] getBBox] dy]
    array unset ::blocked_tracks
    set ::route_metal1 {}

    # shapes of the routes, and Metal2 of the supplies
    set boxes {}
    set via_boxes [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        if {[$box getTechLayer] eq $metal2} {
                            lappend boxes [list $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                        continue
                    }
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach via_box [$via getBoxes] {
                        if {[$via_box getTechLayer] eq $metal2} {
                            lappend boxes [list $metal2 [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                        }
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set items [wire_items $wire]
        if {[llength $items] == 0} {
            error "spares: the wire of [$net getName] cannot be read"
        }
        foreach item $items {
            lassign $item kind layer
            switch $kind {
                segment {
                    lassign $item - - x0 y0 extension0 x1 y1 extension1
                    set half [expr {[$layer getWidth] / 2}]
                    if {$extension0 eq ""} {
                        set extension0 $half
                    }
                    if {$extension1 eq ""} {
                        set extension1 $half
                    }
                    if {$x0 == $x1} {
                        lassign [lsort -integer [list $y0 $y1]] low high
                        lappend boxes [list $layer [expr {$x0 - $half}] [expr {$low - $extension0}] \
                            [expr {$x0 + $half}] [expr {$high + $extension1}]]
                    } else {
                        lassign [lsort -integer [list $x0 $x1]] low high
                        lappend boxes [list $layer [expr {$low - $extension0}] [expr {$y0 - $half}] \
                            [expr {$high + $extension1}] [expr {$y0 + $half}]]
                    }
                }
                via {
                    lassign $item - - x y via
                    if {![dict exists $via_boxes $via]} {
                        dict set via_boxes $via [lmap via_box [$via getBoxes] {
                            list [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
                        }]
                    }
                    foreach via_box [dict get $via_boxes $via] {
                        lassign $via_box layer bx0 by0 bx1 by1
                        lappend boxes [list $layer [expr {$x + $bx0}] [expr {$y + $by0}] \
                            [expr {$x + $bx1}] [expr {$y + $by1}]]
                    }
                }
                patch {
                    lassign $item - - x y dx0 dy0 dx1 dy1
                    lappend boxes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                        [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            }
        }
    }

    # used tracks by row, and Metal1 shapes for the occupancy
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq $metal1} {
            lappend ::route_metal1 [list $x0 $y0 $x1 $y1]
            continue
        }
        if {$layer ne $metal2} continue
        set first [expr {($x0 - $::track_margin - $::track_origin) / $::track_pitch + 1}]
        set last [expr {($x1 + $::track_margin - $::track_origin - 1) / $::track_pitch}]
        set bottom [expr {$y0 / $::row_height}]
        set top [expr {($y1 - 1) / $::row_height}]
        for {set track $first} {$track <= $last} {incr track} {
            for {set row $bottom} {$row <= $top} {incr row} {
                set ::blocked_tracks($track,$row) 1
            }
        }
    }
    puts "spares: [llength $boxes] route and supply shapes read, [array size ::blocked_tracks] used track stretches"
}

# x stretches of the pins of a master that must be reached, of the given directions
proc pin_stretches {master directions} {
    set key "[$master getName] $directions"
    if {![info exists ::pin_stretches($key)]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ni $directions || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set stretches {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend stretches [list [$box xMin] [$box xMax]]
                }
            }
            lappend pins $stretches
        }
        set ::pin_stretches($key) $pins
    }
    return $::pin_stretches($key)
}

# true when no route uses, within the row, a Metal2 track over the pins
# Every track over every shape of a pin must be free. One free track is not enough, since the router keeps to the
# access points that its pin access chose, and those can all lie on one track of a pin that spans several (A1 of
# sg13g2_a22oi_1 and sg13g2_mux2_1, B of sg13g2_xnor2_1).
proc pins_open {master spot row_y orient pins} {
    set width [$master getWidth]
    set rows [lsort -unique [list [expr {$row_y / $::row_height}] \
        [expr {($row_y + $::row_height - 1) / $::row_height}]]]
    foreach stretches $pins {
        foreach stretch $stretches {
            lassign $stretch x0 x1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            set first [expr {($spot + $x0 - $::track_origin + $::track_pitch - 1) / $::track_pitch}]
            set last [expr {($spot + $x1 - $::track_origin) / $::track_pitch}]
            for {set track $first} {$track <= $last} {incr track} {
                foreach row $rows {
                    if {[info exists ::blocked_tracks($track,$row)]} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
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
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # Metal1 of the kept routes, so that no new cell is placed under it
    lappend boxes {*}$::route_metal1
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set index [lsearch -sorted -integer -bisect $heights [expr {$y0 - $row_height}]]
        for {set index [expr {max($index, 0)}]} {$index < [llength $heights]} {incr index} {
            set y [lindex $heights $index]
            if {$y >= $y1} break
            if {$y + $row_height > $y0} {
                dict lappend occupied $y [list $x0 $x1]
            }
        }
    }
    dict for {y stretches} $occupied {
        dict set occupied $y [lsort -integer -index 0 $stretches]
    }
    return $occupied
}

# An instance is placed in the legal free site nearest a point where the listed pins are open, searched in the rows
# round the point in a window that is widened until one is found. Returns the distance in database units.
proc place_in_free_site {inst x y occupied_name pins} {
    upvar $occupied_name occupied
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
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
                        set nearest [expr {min(max($wanted, $left), $right)}]
                        # sites outward from the nearest, until one has its pins open or costs more than the best
                        for {set step 0} {1} {incr step} {
                            set cheaper 0
                            foreach spot [lsort -integer -unique [list [expr {$nearest - $step * $site}] \
                                    [expr {$nearest + $step * $site}]]] {
                                if {$spot < $left || $spot > $right} continue
                                set cost [expr {abs($spot + $width / 2 - $x) + abs($row_centre - $y)}]
                                if {$best ne {} && $cost >= [lindex $best 0]} continue
                                set cheaper 1
                                if {[pins_open $master $spot $row_y [$row getOrient] $pins]} {
                                    set best [list $cost $spot $row_y [$row getOrient]]
                                }
                            }
                            if {!$cheaper} break
                        }
                    }
                }
                set start [expr {max($start, $used_end)}]
            }
        }
    }
    if {$best eq {}} {
        error [format "spares: no free site with open pins for %s within 320 um of (%.2f, %.2f)" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $best cost spot row_y orient
    $inst setOrient $orient
    $inst setLocation $spot $row_y
    dict lappend occupied $row_y [list $spot [expr {$spot + $width}]]
    dict set occupied $row_y [lsort -integer -index 0 [dict get $occupied $row_y]]
    return $cost
}

# one cluster: cells in the free sites nearest its centre, tie cells, tie nets
proc place_spare_cluster {name x y occupied_name} {
    upvar $occupied_name occupied
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # cells, widest first, so that the flip-flop finds room nearest the centre
    set cells {}
    foreach {kind cell count} $::spare_contents {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell in the libraries"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list spare_${name}_${kind}_$index $master]
        }
    }
    set cells [lsort -command {apply {{a b} {
        expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
    }}} $cells]

    # Spares are FIRM, so that the legalisation of a patch's own cells leaves them and their tie routes in place.
    set placed {}
    set farthest 0
    foreach entry $cells {
        lassign $entry inst_name master
        set inst [odb::dbInst_create $block $master $inst_name]
        set cost [place_in_free_site $inst $x $y occupied [pin_stretches $master INPUT]]
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set farthest [expr {max($farthest, $cost)}]
    }

    # inputs tied low, outputs left open
    # The inputs go in groups of nearby pins, each to a tie cell placed amid them, so that a tie net stays short: run
    # 30's tie nets, tied in placement order, were 45 um long at the median.
    set loose {}
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set box [$iterm getBBox]
            lappend loose [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set tie_master [$db findMaster $::spare_tie_cell]
    set nets {}
    for {set tie_index 0} {[llength $loose] > 0} {incr tie_index} {
        # the loose pin farthest from the centre and its nearest neighbours
        set seed [lindex [lsort -integer -decreasing -index 0 [lmap pin $loose {
            list [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}] {*}[lrange $pin 1 2]
        }]] 0]
        set ranked [lsort -integer -index 0 [lmap pin $loose {
            list [expr {abs([lindex $pin 1] - [lindex $seed 1]) + abs([lindex $pin 2] - [lindex $seed 2])}] $pin
        }]]
        set group [lmap entry [lrange $ranked 0 $::spare_tie_loads-1] {lindex $entry 1}]
        set loose [lmap entry [lrange $ranked $::spare_tie_loads end] {lindex $entry 1}]
        set group_x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
        set group_y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]

        set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_index]
        place_in_free_site $tie $group_x $group_y occupied [pin_stretches $tie_master OUTPUT]
        $tie setPlacementStatus FIRM
        lappend placed $tie
        set box [$tie getBBox]
        set cost [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        set farthest [expr {max($farthest, $cost)}]

        set net [odb::dbNet_create $block spare_${name}_low_$tie_index]
        foreach tie_iterm [$tie getITerms] {
            if {[$tie_iterm isOutputSignal]} {
                $tie_iterm connect $net
            }
        }
        foreach pin $group {
            [lindex $pin 0] connect $net
        }
        lappend nets $net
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
