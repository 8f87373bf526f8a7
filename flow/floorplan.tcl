read_db $::env(FLOW_WORK)/1_synth.odb
source flow/corners.tcl
source flow/scan_replace.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abc buffers
remove_buffers

# macro and cell sizes
# Tie cells are split into one a load after the floorplan exists, so their area is counted as it will be.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set copies 1
    if {[string match sg13g2_tie* [$master getName]]} {
        set copies 0
        foreach iterm [[[$inst findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr copies
            }
        }
    }
    set cell_area [expr {$cell_area + $copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set db [ord::get_db]
set sram_2p [$db findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set sram_1p [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set width_2p [expr {double([$sram_2p getWidth]) / $dbu}]
set height_2p [expr {double([$sram_2p getHeight]) / $dbu}]
set width_1p [expr {double([$sram_1p getWidth]) / $dbu}]
set height_1p [expr {double([$sram_1p getHeight]) / $dbu}]

# core width
# A row is the 1P macro, the lo macro, the bridge and the hi macro, with macros flush with the core edges.
set site_width 0.48
set row_height 3.78
set macro_gap $::env(MACRO_GAP)
set bridge $::env(BRIDGE_WIDTH)
set halo $::env(MACRO_HALO)
set row_width [expr {$width_1p + $macro_gap + 2 * $width_2p + $bridge}]
set core_width [expr {ceil($row_width / $site_width) * $site_width}]

# core height
# The two channels have one height c. Cells fill UTILIZATION of the area left by macros and halos, which is
# linear in c: measure it at two heights and solve.
proc blocked_area {core_width core_height} {
    global width_2p height_2p width_1p height_1p macro_gap halo
    set channel [expr {($core_height - 4 * $height_2p - $macro_gap) / 2}]
    set middle [expr {2 * $height_2p + $channel}]
    set x_lo [expr {$width_1p + $macro_gap}]
    set x_hi [expr {$core_width - $width_2p}]
    set boxes {}
    foreach {y_pins y_body} [list \
            $height_2p 0 \
            [expr {$middle - $height_2p}] $middle \
            [expr {$middle + $macro_gap + $height_2p}] [expr {$middle + $macro_gap}] \
            [expr {$core_height - $height_2p}] $core_height] {
        foreach {x width height} [list 0 $width_1p $height_1p $x_lo $width_2p $height_2p $x_hi $width_2p $height_2p] {
            set y_far [expr {$y_body + ($y_pins > $y_body ? $height : -$height)}]
            set y0 [expr {min($y_body, $y_far) - $halo}]
            set y1 [expr {max($y_body, $y_far) + $halo}]
            lappend boxes [list [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y0)}] \
                [expr {min($core_width, $x + $width + $halo)}] [expr {min($core_height, $y1)}]]
        }
    }
    # the bridge between R3 and R2 holds no cell
    lappend boxes [list [expr {$x_lo + $width_2p}] [expr {$channel + $height_2p}] $x_hi \
        [expr {$middle + $macro_gap + $height_2p}]]
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $xa && $bx1 >= $xb} {
                lappend spans [list $by0 $by1]
            }
        }
        set covered 0.0
        set top -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span s0 s1
            if {$s1 <= $top} continue
            set covered [expr {$covered + $s1 - max($s0, $top)}]
            set top $s1
        }
        set area [expr {$area + ($xb - $xa) * $covered}]
    }
    return $area
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set rows_height [expr {4 * $height_2p + $macro_gap}]
set free_0 [expr {$core_width * ($rows_height + 200) - [blocked_area $core_width [expr {$rows_height + 200}]]}]
set free_1 [expr {$core_width * ($rows_height + 400) - [blocked_area $core_width [expr {$rows_height + 400}]]}]
set channel [expr {100 + 100 * ($cell_area / $utilization - $free_0) / ($free_1 - $free_0)}]

# Channels narrower than MIN_CHANNEL leave no room to reach the macro pins, so they are widened.
if {$channel < $::env(MIN_CHANNEL)} {
    puts "floorplan: channel of [format %.1f $channel] um widened to $::env(MIN_CHANNEL) um"
    set channel $::env(MIN_CHANNEL)
}
set core_height [expr {$rows_height + 2 * $channel}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set free_area [expr {$core_width * $core_height - [blocked_area $core_width $core_height]}]
puts [format "floorplan: cells %.0f um2, free %.0f um2, utilization %.1f%%, channels %.1f um" \
    $cell_area $free_area [expr {100 * $cell_area / $free_area}] [expr {($core_height - $rows_height) / 2}]]

# die
# The pad ring is the seal ring offset, the bond pad and the pad cell deep. The core ring and the pad
# connections take CORE_MARGIN inside it.
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(CORE_MARGIN)}]
# The outline is fixed at RTL freeze, so the core must fit inside it.
set die $::env(DIE_SIZE)
if {max($core_width, $core_height) + 2 * $ring_depth > $die} {
    error [format "floorplan: core %.2f x %.2f um and pad ring of %.2f um exceed the %.0f um die" \
        $core_width $core_height $ring_depth $die]
}
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: die %.2f um square, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die $core_width $core_height $core_x $core_y]

# tracks
# Upright layers follow the 0.48 um site and level ones the 0.42 um row grid, so that pins meet tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# tie cells
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Each side is VDD, VSS and VSSIO, its six signal pads, then VDDIO, VSS and VDD. Signal pads are found by
# their port, supply pads by master and the side letter in their instance name.
proc side_pads {side ports} {
    set block [ord::get_db_block]
    foreach kind {Vdd Vss IOVdd IOVss} {
        set supply($kind) {}
    }
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]
                && [string match "pad_${side}_*" [$inst getName]]} {
            lappend supply($kind) [$inst getName]
        }
    }
    foreach {kind count} {Vdd 2 Vss 2 IOVdd 1 IOVss 1} {
        set supply($kind) [lsort -dictionary $supply($kind)]
        if {[llength $supply($kind)] != $count} {
            error "side $side has [llength $supply($kind)] $kind pads, not $count"
        }
    }
    set signals {}
    foreach port $ports {
        set pad {}
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                set pad [[$iterm getInst] getName]
            }
        }
        if {$pad eq {}} {
            error "port $port has no pad"
        }
        lappend signals $pad
    }
    return [concat [lindex $supply(Vdd) 0] [lindex $supply(Vss) 0] $supply(IOVss) $signals \
        $supply(IOVdd) [lindex $supply(Vss) 1] [lindex $supply(Vdd) 1]]
}

# Pads run anticlockwise from the north end of the west side, as the package pins are counted.
place_pads -row IO_WEST [lreverse [side_pads w {tdm_clk tdm_fs tdm_rin tdm_sin tdm_sout tdm_rout}]]
place_pads -row IO_SOUTH [side_pads s {test_mode scan_en clk rst_n scan_in[0] scan_in[1]}]
place_pads -row IO_EAST [side_pads e {scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
place_pads -row IO_NORTH [lreverse [side_pads n {spi_sclk spi_cs_n spi_mosi spi_miso irq bist_fail}]]

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
place_io_fill -row IO_NORTH {*}$fillers
place_io_fill -row IO_EAST {*}$fillers
place_io_fill -row IO_SOUTH {*}$fillers
place_io_fill -row IO_WEST {*}$fillers
connect_by_abutment

set pads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

write_db $::env(FLOW_WORK)/2_1_floorplan.odb
