read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "check_floorplan: FAIL $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]
if {abs($die_width - $die_height) > 0.01} {
    fail "die is not square"
}

# utilization
# The start figure is the synthesized cells over the rows that macros and halos leave free, read from
# the floorplan. The placed figure is reported beside it.
proc utilization {block} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    return [list [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
}
lassign [utilization $block] placed_utilization
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
lassign [utilization [[$floorplan_db getChip] getBlock]] start cell_area row_area
puts [format "utilization at the floorplan %.1f%% (cells %.0f um2, free rows %.0f um2), placed %.1f%%" \
    $start $cell_area $row_area $placed_utilization]
if {abs($start - $::env(CORE_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
    fail [format "utilization %.1f%% is not %s%% within %s points" $start $::env(CORE_UTILIZATION) \
        $::env(UTILIZATION_TOLERANCE)]
}

# macro rows and orientation
set expected {
    R1 R0 {ana coef_b2_lo coef_b2_hi}
    R2 MX {syn coef_b3_lo coef_b3_hi}
    R3 R0 {hist0 coef_b0_lo coef_b0_hi}
    R4 MX {hist1 coef_b1_lo coef_b1_hi}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail "[llength $macros] macros, not 12"
}
set last_bottom 1e12
foreach {row orientation names} $expected {
    set west -1e12
    set row_bottom 1e12
    foreach name $names {
        set found {}
        foreach inst $macros {
            if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail "$name matches [llength $found] macros"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            fail "$name in $row is [$inst getOrient], not $orientation"
        }
        if {[um [$box xMin]] < $west} {
            fail "$name is out of west-to-east order in $row"
        }
        if {[string match *_hi $name] && [um [$box xMin]] - $west < $::env(BRIDGE_WIDTH) - 0.01} {
            fail [format "bridge west of %s is %.2f um" $name [expr {[um [$box xMin]] - $west}]]
        }
        if {[um [$box yMax]] > $last_bottom + 0.01} {
            fail "$name lies above the row north of $row"
        }
        set west [um [$box xMax]]
        set row_bottom [expr {min($row_bottom, [um [$box yMin]])}]
    }
    set last_bottom $row_bottom
}

# halos and keep-outs
# No row and no cell may reach into a macro's halo, and a blockage must cover the halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set rows_in_halo 0
set cells_in_halo 0
set uncovered 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            incr rows_in_halo
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        incr uncovered
    }
    foreach inst [$block getInsts] {
        if {!$::env(CHECK_CELLS) || ![[$inst getMaster] isCore]} continue
        set c [$inst getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            incr cells_in_halo
        }
    }
}
puts "halos: $rows_in_halo rows, $cells_in_halo cells inside, $uncovered without a blockage"
if {!$::env(CHECK_CELLS)} {
    puts "halos: cells are judged on the legalized placement only"
}
if {$rows_in_halo + $cells_in_halo + $uncovered > 0} {
    fail "macro halos are not kept clear"
}

# pad sides and order
# Each side runs anticlockwise: west from north, south from west, east from south, north from east.
set sides {
    west {tdm_clk tdm_fs tdm_rin tdm_sin tdm_sout tdm_rout}
    south {test_mode scan_en clk rst_n scan_in[0] scan_in[1]}
    east {scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    north {spi_sclk spi_cs_n spi_mosi spi_miso irq bist_fail}
}
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads $inst
    }
}
foreach {side signals} $sides {
    set placed {}
    foreach inst $pads {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edges [list [expr {$x - [$die xMin]}] west [expr {$y - [$die yMin]}] south \
            [expr {[$die xMax] - $x}] east [expr {[$die yMax] - $y}] north]
        if {[lindex [lsort -integer -stride 2 -index 0 $edges] 1] ne $side} continue
        switch $side {
            west {set key [expr {-$y}]}
            south {set key $x}
            east {set key $y}
            north {set key [expr {-$x}]}
        }
        regsub {^sg13g2_IOPad} [[$inst getMaster] getName] {} kind
        set label $kind
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
                foreach bterm [[$iterm getNet] getBTerms] {
                    set label [$bterm getName]
                }
            }
        }
        lappend placed [list $key $label]
    }
    set order {}
    foreach item [lsort -integer -index 0 $placed] {
        lappend order [lindex $item 1]
    }
    set wanted [list Vdd Vss IOVss {*}$signals IOVdd Vss Vdd]
    puts "pads $side: $order"
    if {$order ne $wanted} {
        fail "pads on the $side side are not $wanted"
    }
}

# routing layers
set tech [ord::get_db_tech]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set limit [[$tech findLayer Metal5] getRoutingLevel]
puts "signal layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if {$top > $limit || $bottom < 1 || $bottom > $top} {
    fail "signal layers must lie within Metal1 to Metal5"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 0} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
            incr high_wires
            break
        }
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal nets are wired above Metal5"
}

# scan flip-flops
# Every flip-flop is a scan flip-flop from the floorplan on. The chains, stitched after global placement, are traced
# on the gate netlist by scripts/check_scan_chains.py.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[string match sg13g2_df* [$master getName]] || [string match sg13g2_sdf* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
puts "scan: $scan_flops scan flip-flops, [llength $plain_flops] others"
if {$scan_flops == 0 || [llength $plain_flops] > 0} {
    fail "not every flip-flop is a scan flip-flop ([lrange $plain_flops 0 4])"
}

if {$failures == 0} {
    puts "check_floorplan: PASS"
} else {
    puts "check_floorplan: $failures failures"
}
