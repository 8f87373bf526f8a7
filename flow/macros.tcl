read_db $::env(FLOW_WORK)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# A macro is found by the name of its wrapper instance, whatever hierarchy the netlist keeps above it.
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# rows
# Rows are listed from north. Pins face the channels: R1 and R3 are R0 with pins south, R2 and R4 are MX
# with pins north. R1 and R4 lie on the core edges, R2 and R3 back to back between equal channels.
set gap $::env(MACRO_GAP)
set height [expr {double([[[find_macro coef_b0_lo] getMaster] getHeight]) / $dbu}]
set channel [expr {($core_y1 - $core_y0 - 4 * $height - $gap) / 2}]
set middle [expr {$core_y0 + 2 * $height + $channel}]
set rows [list \
    R1 R0 $core_y1 {ana coef_b2_lo coef_b2_hi} \
    R2 MX [expr {$middle + $gap}] {syn coef_b3_lo coef_b3_hi} \
    R3 R0 $middle {hist0 coef_b0_lo coef_b0_hi} \
    R4 MX $core_y0 {hist1 coef_b1_lo coef_b1_hi}]

# The first two macros of a row sit flush west, the hi macro flush east, and the bridge lies between.
foreach {row orientation body names} $rows {
    set x $core_x0
    foreach name $names {
        set inst [find_macro $name]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        if {[string match *_hi $name]} {
            set x [expr {$core_x1 - $width}]
        }
        if {$orientation eq "R0"} {
            set y [expr {$body - $macro_height}]
        } else {
            set y $body
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        puts [format "macros: %s %s %s at (%.2f, %.2f)" $row $name $orientation $x $y]
        set x [expr {$x + $width + $gap}]
    }
}

# halos
# Standard cells keep MACRO_HALO clear of every macro, and the rows are cut there. Row pieces narrower
# than 14 um are removed, since no cell there could reach the rest of the logic.
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($halo * $dbu)}]
        set blockage [odb::dbBlockage_create $block \
            [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
            [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# bridge
# Between R3 and R2 the bridge carries every net between the channels and holds no cell, so that all its tracks
# serve the crossing nets. Its rows are removed.
set bridge_x0 [expr {round(([[[find_macro coef_b0_lo] getBBox] xMax]) + $halo * $dbu)}]
set bridge_x1 [expr {round(([[[find_macro coef_b0_hi] getBBox] xMin]) - $halo * $dbu)}]
set band_y0 [[[find_macro coef_b0_lo] getBBox] yMin]
set band_y1 [[[find_macro coef_b3_lo] getBBox] yMax]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $bridge_x0 && [$box xMax] <= $bridge_x1 && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "macros: $removed bridge rows removed"

write_db $::env(FLOW_WORK)/2_2_macros.odb
