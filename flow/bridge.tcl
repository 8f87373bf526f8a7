# bridge repeaters
# A net between channel N and channel S must pass the bridge, up to 800 um aside from the straight line that the
# placement estimate takes across the macros, so the resizer sized such nets for a third to a half of their routed
# capacitance. Each crossing net gets a repeater at the bridge mouth on its driver's side and one at the far mouth,
# which drives the far loads, with the two straight above each other. Every segment then runs straight along its
# route.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# macro rows
# Macros whose heights overlap form a row.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set rows {}
foreach box [lsort -integer -index 2 $boxes] {
    lassign $box x0 x1 y0 y1
    if {[llength $rows] > 0 && $y0 < [lindex $rows end 1]} {
        lassign [lindex $rows end] row_low row_high row_boxes
        lset rows end [list $row_low [expr {max($row_high, $y1)}] [concat $row_boxes [list $box]]]
    } else {
        lappend rows [list $y0 $y1 [list $box]]
    }
}

# the central band is the pair of rows that stand back to back
set band_low {}
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] lower_low lower_high lower_boxes
    lassign [lindex $rows [expr {$index + 1}]] upper_low upper_high upper_boxes
    if {$upper_low - $lower_high < 20 * $dbu} {
        set band_low $lower_low
        set band_high $upper_high
        set band_boxes [concat $lower_boxes $upper_boxes]
    }
}
if {$band_low eq {}} {
    error "bridge: no pair of macro rows stands back to back"
}

# the bridge is the widest gap between the band's macros
set edges [lsort -integer -index 0 [lmap box $band_boxes {lrange $box 0 1}]]
set bridge_width 0
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set gap_low [lindex $edges $index 1]
    set gap_high [lindex $edges [expr {$index + 1}] 0]
    if {$gap_high - $gap_low > $bridge_width} {
        set bridge_width [expr {$gap_high - $gap_low}]
        set bridge_low [expr {$gap_low + $halo}]
        set bridge_high [expr {$gap_high - $halo}]
    }
}
set middle [expr {($band_low + $band_high) / 2}]
puts [format "bridge: band y %.2f to %.2f um, bridge x %.2f to %.2f um" [expr {double($band_low) / $dbu}] \
    [expr {double($band_high) / $dbu}] [expr {double($bridge_low) / $dbu}] [expr {double($bridge_high) / $dbu}]]

# crossing nets
# Clock nets get their trees later, and nets of more than 24 loads their own buffer trees from repair_design. Nets
# that already run through a repeater chain are left alone.
proc pin_y {object} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [$object getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $y
}
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 25} continue
    set driver {}
    set north {}
    set south {}
    set skip 0
    foreach iterm $iterms {
        set inst_name [[$iterm getInst] getName]
        if {[string match bridge_* $inst_name] || $inst_name in {pad_s_clk pad_w_tdm_clk pad_n_spi_sclk} \
                || [[$iterm getMTerm] getName] in {CLK GCLK GATE_N A_CLK B_CLK}} {
            set skip 1
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[pin_y $iterm] > $middle} {
            lappend north $iterm
        } else {
            lappend south $iterm
        }
    }
    if {$skip || $driver eq {}} continue
    set driver_north [expr {[pin_y $driver] > $middle}]
    set far [expr {$driver_north ? $south : $north}]
    if {[llength $far] == 0} continue
    lappend crossing [list $net $driver_north $far]
}

# repeaters
# The pairs are spread evenly over the bridge's width, so that the crossing segments share its tracks evenly.
set master [[ord::get_db] findMaster sg13g2_buf_8]
set lanes 56
set lane_pitch [expr {($bridge_high - $bridge_low - [$master getWidth]) / ($lanes - 1)}]
# The mouth repeaters stand in ten rows up to 116 um deep into the channel, so that the crossing nets turn into the
# channel over many tracks.
set mouth_gap [expr {round(8 * $dbu)}]
set mouth_step [expr {round(12 * $dbu)}]
set count 0
proc add_repeater {name x y input} {
    global block master
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $output
}
set added 0
foreach item $crossing {
    lassign $item net driver_north far
    while {[$block findInst bridge_${count}_near] ne "NULL"} {
        incr count
    }
    set x [expr {$bridge_low + ($count % $lanes) * $lane_pitch}]
    set depth [expr {$mouth_gap + ($count / $lanes) % 10 * $mouth_step}]
    if {$driver_north} {
        set near_mouth [expr {$band_high + $depth}]
        set far_mouth [expr {$band_low - $depth - [$master getHeight]}]
    } else {
        set near_mouth [expr {$band_low - $depth - [$master getHeight]}]
        set far_mouth [expr {$band_high + $depth}]
    }
    set segment [add_repeater bridge_${count}_near $x $near_mouth $net]
    set segment [add_repeater bridge_${count}_far $x $far_mouth $segment]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $segment
    }
    incr count
    incr added
}
puts "bridge: $added crossing nets, [expr {2 * $added}] repeaters"
