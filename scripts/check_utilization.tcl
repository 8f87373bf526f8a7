proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    set config [open flow/config.mk]
    set text [read $config]
    close $config
    if {![regexp -line "^export $name *= *(\[0-9.\]+)" $text -> value]} {
        error "$name is neither in the environment nor in flow/config.mk"
    }
    return $value
}

set odb_file [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "build/flow/6_final.odb"}]
set margin [expr {[info exists ::env(UTILIZATION_MARGIN)] ? $::env(UTILIZATION_MARGIN) : 10.0}]
set start [setting CORE_UTILIZATION]
set halo [setting MACRO_HALO]

if {![file exists $odb_file]} {
    puts "check_utilization: FAIL $odb_file does not exist"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells
# Filler and decap cells are CORE SPACER in the kit's LEF and are left out. Tie, antenna and buffer cells count.
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cell_count
}

# macros with their halos, clipped to the core
# Neighbouring halos overlap, so the union is measured on a grid of all box edges.
set core [$block getCoreArea]
set boxes {}
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
set halo_dbu [expr {round($halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo_dbu)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo_dbu)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo_dbu)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend boxes [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                set blocked [expr {$blocked + double($xb - $xa) * ($yb - $ya) / ($dbu * $dbu)}]
                break
            }
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $blocked}]

# figure against the start
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "core %.0f um2, %d macros with %.1f um halos %.0f um2, free %.0f um2" $core_area [llength $macros] \
    $halo $blocked $free_area]
puts [format "standard cells %d, %.0f um2" $cell_count $cell_area]
puts [format "utilization %.1f%% of the free core, start %s%%, limit %.1f%%" $utilization $start \
    [expr {$start + $margin}]]
if {$cell_count == 0 || $free_area <= 0.0} {
    puts "check_utilization: FAIL no standard cells or no free core area in $odb_file"
    exit 1
}
if {$utilization > $start + $margin} {
    puts [format "check_utilization: FAIL %.1f%% is more than %s points above the start of %s%%" $utilization \
        $margin $start]
    exit 1
}
puts "check_utilization: PASS"
