# clock trees built by placement, level by level
# Every clock net is buffered bottom-up: its loads are split by recursive bisection into groups of at most 8 within a
# load limit, each group gets a buffer at its centre sized for that load, and the buffers form the next level. Behind
# the trunk gate and on the interface clocks every branch is brought to the same number of cells before its driver
# takes it, so that a gate with a deep subtree meets the trunk higher up and each register sees the same count of
# tree cells, one of them its group gate. The tree builder of the flow balanced gated against ungated branches with
# delay cells, and held 2,143 buffers for 7,208 sinks in release 1.0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# load limits in pF for a slew near 0.3 ns at slow, and the wire capacitance of a clock net per um
set buffer_limits {sg13g2_buf_2 0.035 sg13g2_buf_4 0.070 sg13g2_buf_8 0.140 sg13g2_buf_16 0.280}
set driver_limits {sg13g2_slgcp_1 0.025 sg13g2_mux2_2 0.060 sg13g2_inv_1 0.020 sg13g2_IOPadIn 0.100}
set wire_cap_per_um 1.45e-4

proc pin_cap {iterm} {
    set inst [$iterm getInst]
    set lib_pins [get_lib_pins "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $lib_pins] == 0} {
        error "clock_tree: no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    get_property [lindex $lib_pins 0] capacitance
}
proc master_cap {name pin} {
    get_property [lindex [get_lib_pins */$name/$pin] 0] capacitance
}

# legal spots: inside the core and clear of the macros
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc legal_spot {x y} {
    global core macro_boxes dbu
    set margin [expr {6 * $dbu}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
        set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
        set moved 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
            set best {}
            foreach {distance nx ny} [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y [expr {$x1 - $x}] \
                    [expr {$x1 + $margin}] $y [expr {$y - $y0}] $x [expr {$y0 - $margin}] [expr {$y1 - $y}] $x \
                    [expr {$y1 + $margin}]] {
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $nx $ny]
                }
            }
            lassign $best distance x y
            set moved 1
        }
        if {!$moved} break
    }
    list [expr {int($x)}] [expr {int($y)}]
}

# an item is a load pin to be driven: iterm, x, y, input capacitance and the count of tree cells from it to the sinks
proc item {iterm height} {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y [pin_cap $iterm] $height
}

proc steiner_length {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    expr {$hpwl * (1.0 + 0.1 * max(0, min($count - 3, 6))) / $::dbu}
}
proc net_load {x y items} {
    set points [list [list $x $y]]
    set load 0.0
    foreach item $items {
        lappend points [lrange $item 1 2]
        set load [expr {$load + [lindex $item 3]}]
    }
    expr {$load + [steiner_length $points] * $::wire_cap_per_um}
}
proc centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# the macro band: the widest gap between the clock sinks' rows
# Items on either side of it are split apart first, since a group that spans it puts its buffer in the band, which
# legalisation then moves to one side.
set sink_ys {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
        lappend sink_ys [lindex [$inst getLocation] 1]
    }
}
set sink_ys [lsort -integer -unique $sink_ys]
set band_gap 0
set band_middle 0
foreach low [lrange $sink_ys 0 end-1] high [lrange $sink_ys 1 end] {
    if {$high - $low > $band_gap} {
        set band_gap [expr {$high - $low}]
        set band_middle [expr {($low + $high) / 2}]
    }
}
set band_stretch [expr {10 * ([$core yMax] - [$core yMin])}]
puts [format "clock_tree: macro band around y %.1f um, %.1f um without a register" [expr {double($band_middle) / $dbu}] \
    [expr {double($band_gap) / $dbu}]]

# groups of nearby items by recursive bisection across the wider side
proc bisect {items count} {
    global band_middle band_stretch
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {expr {[lindex $item 2] > $band_middle ? [lindex $item 2] + $band_stretch : [lindex $item 2]}}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set first_count [expr {$count / 2}]
    set split [expr {int(round([llength $sorted] * double($first_count) / $count))}]
    set split [expr {max(1, min([llength $sorted] - 1, $split))}]

    # items on both sides of the band are split at the band, with the groups shared by count
    set below 0
    foreach item $sorted {
        if {[lindex $item 2] <= $band_middle} {
            incr below
        }
    }
    if {$axis == 2 && $below > 0 && $below < [llength $sorted]} {
        set split $below
        set above [expr {[llength $sorted] - $below}]
        set first_count [expr {max(($below + $::fanout_limit - 1) / $::fanout_limit, \
            min($count - 1, int(round($count * double($below) / [llength $sorted]))))}]
        set count [expr {max($count, $first_count + ($above + $::fanout_limit - 1) / $::fanout_limit)}]
    }
    concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first_count] \
        [bisect [lrange $sorted $split end] [expr {$count - $first_count}]]
}

# a buffer for a group, the smallest that drives its load
set tree_buffers 0
proc drive_group {items {x {}} {y {}}} {
    global block tree_buffers buffer_limits
    if {$x eq {}} {
        lassign [centre $items] x y
    }
    lassign [legal_spot $x $y] x y
    if {[llength $items] > $::fanout_limit} {
        error "clock_tree: a group of [llength $items] loads, over the fanout limit"
    }
    set load [net_load $x $y $items]
    set master_name {}
    foreach {name limit} $buffer_limits {
        if {$load <= $limit} {
            set master_name $name
            break
        }
    }
    if {$master_name eq {}} {
        return {}
    }
    set name "clock_tree_$tree_buffers"
    incr tree_buffers
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set parent [[lindex [lindex $items 0] 0] getNet]
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $parent
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set height [expr {[tcl::mathfunc::max {*}[lmap item $items {lindex $item 4}]] + 1}]
    list [$inst findITerm A] $x $y [master_cap $master_name A] $height
}

# a buffer for a group that its driver cannot reach, placed towards the driver as far as a buffer can drive
set repeater_reach 1400.0
proc repeater {items dx dy} {
    global repeater_reach dbu
    lassign [centre $items] cx cy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    set fraction [expr {$distance > 0 ? min(1.0, $repeater_reach * $dbu / $distance) : 0.0}]
    set parent [drive_group $items [expr {$cx + ($dx - $cx) * $fraction}] [expr {$cy + ($dy - $cy) * $fraction}]]
    if {$parent eq {}} {
        set parent [drive_group $items]
    }
    if {$parent ne {}} {
        return [list $parent]
    }

    # items too far apart for one buffer each get one, placed towards their centre
    set parents {}
    foreach item $items {
        lassign $item iterm x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        set fraction [expr {$distance > 0 ? min(0.5, $repeater_reach * $dbu / $distance) : 0.0}]
        lappend parents [drive_group [list $item] [expr {$x + ($cx - $x) * $fraction}] [expr {$y + ($cy - $y) * $fraction}]]
    }
    return $parents
}

# the next level of buffers over a set of items, splitting further where a group's load is over every limit
proc next_level {items {count 0}} {
    global fanout_limit
    set parents {}
    set count [expr {max($count, ([llength $items] + $fanout_limit - 1) / $fanout_limit)}]
    set pending [bisect $items $count]
    while {[llength $pending] > 0} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set parent [drive_group $group]
        if {$parent ne {}} {
            lappend parents $parent
        } elseif {[llength $group] > 1} {
            set pending [concat [bisect $group 2] $pending]
        } else {
            error "clock_tree: one load over every buffer's limit at [lrange [lindex $group 0] 1 2]"
        }
    }
    return $parents
}

# A balanced net takes its items level by level: the lowest level is buffered until it meets the next, so every
# branch reaches the driver through the same count of cells. A level of one or two items is not buffered alone,
# since that buffer would only add delay: it joins the next level one cell short.
proc build_items {driver items balanced} {
    global fanout_limit driver_limits
    set driver_master [[[$driver getInst] getMaster] getName]
    set limit [expr {[dict exists $driver_limits $driver_master] ? [dict get $driver_limits $driver_master] : 0.28}]
    lassign [$driver getAvgXY] found dx dy
    while 1 {
        set heights [lsort -integer -unique [lmap item $items {lindex $item 4}]]
        set low [lindex $heights 0]
        if {!$balanced} {
            set heights [list $low]
        }
        if {[info exists ::env(CLOCK_TREE_TRACE)]} {
            puts "clock_tree trace: [[$driver getNet] getName] heights $heights items [llength $items]"
        }
        set pool {}
        set rest {}
        foreach item $items {
            if {!$balanced || [lindex $item 4] == $low} {
                lappend pool $item
            } else {
                lappend rest $item
            }
        }
        if {[llength $rest] == 0 && [llength $pool] <= $fanout_limit} {
            if {[net_load $dx $dy $pool] <= $limit} {
                return $items
            }
            set items [repeater $pool $dx $dy]
            continue
        }
        if {[llength $rest] > 0 && [llength $pool] <= 2} {
            set next [lindex $heights 1]
            set items [concat $rest [lmap item $pool {lset item 4 $next; set item}]]
            continue
        }
        set items [concat $rest [next_level $pool]]
    }
}

# cells that carry a clock on to a net of their own
proc clock_node_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    switch -glob -- $master {
        sg13g2_slgcp_* { return [expr {$pin eq "CLK" ? [$inst findITerm GCLK] : {}}] }
        sg13g2_inv_* - sg13g2_buf_* { return [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] }
        sg13g2_mux2_* {
            if {[string match *clock_mux* [$inst getName]] && $pin in {A0 A1}} {
                return [$inst findITerm X]
            }
        }
    }
    return {}
}

# An SRAM's gate counts two levels more than it drives, so that it meets the trunk two levels higher and clocks its
# macro about 0.4 ns ahead of the registers: the macros' read paths are their tightest.
set sram_advance 2

# A net is built after the nets of the gates, muxes and inverters that it drives; each such cell is then moved to
# the centre of what it drives, and is an item whose height is one more than its own net's.
set built [dict create]
proc build_net {net balanced} {
    global built
    set driver {}
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_antenna* $master]} continue
        set output [clock_node_output $iterm]
        if {$output ne {} && [$output getNet] ne "NULL"} {
            set inst [$iterm getInst]
            if {![dict exists $built [$inst getName]]} {
                dict set built [$inst getName] [build_node $inst $output]
            }
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm $x $y [pin_cap $iterm] [dict get $built [$inst getName]]]
        } else {
            lappend items [item $iterm 0]
        }
    }
    if {$driver eq {}} {
        error "clock_tree: net [$net getName] has no driver"
    }
    if {!$balanced && [llength $items] > 1} {
        # the deepest item, the trunk gate on the clk pad's net, keeps a branch of its own
        set items [lsort -integer -index 4 -decreasing $items]
        set others [lrange $items 1 end]
        while {[llength $others] > 1} {
            set others [next_level $others]
        }
        set items [concat [lrange $items 0 0] $others]
    }
    set top [build_items $driver $items $balanced]
    tcl::mathfunc::max {*}[lmap item $top {lindex $item 4}]
}
proc build_node {inst output} {
    global sram_advance
    set macro 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    set height [build_net [$output getNet] 1]
    set top {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend top [item $iterm 0]
        }
    }
    if {$macro} {
        incr height $sram_advance
    }
    lassign [centre $top] x y
    lassign [legal_spot $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    expr {$height + 1}
}

# roots: each clock pad's net
# The clk pad's net is not balanced: the registers ahead of the trunk gate run with it closed and come before the
# gated tree, and the test clock muxes' clk inputs matter only in test modes.
foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set pad_net [$port getNet]
    foreach iterm [$pad_net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set root [[$iterm getInst] findITerm p2c]
            set height [build_net [$root getNet] 0]
            puts "clock_tree: [get_name $clock] root net [[$root getNet] getName], [expr {$height + 1}] cells deep"
        }
    }
}
puts "clock_tree: $tree_buffers buffers"

