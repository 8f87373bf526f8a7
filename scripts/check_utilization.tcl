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

proc fail {text} {
    puts "check_utilization: FAIL $text"
    exit 1
}

set floorplan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "build/flow/2_3_pdn.odb"}]
set final_file [expr {[info exists ::env(UTILIZATION_ODB)] ? $::env(UTILIZATION_ODB) : "build/flow/6_final.odb"}]
set target [setting CORE_UTILIZATION]
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
set halo [setting MACRO_HALO]
set macro_count [expr {[info exists ::env(UTILIZATION_MACROS)] ? $::env(UTILIZATION_MACROS) : 12}]

# Clock trees and timing repair add 15 to 20% to the cell area on this kit, 8 to 10 points from a 52% start.
# Growth beyond 10 points means that repair is covering a timing miss and the channels lose routing room.
set margin [expr {[info exists ::env(UTILIZATION_MARGIN)] ? $::env(UTILIZATION_MARGIN) : 10.0}]
set margin_reason "trees and repair add 15 to 20% of the cell area on this kit"

# cell classes, by instance name and master
# Fill and decap cells are CORE SPACER in the kit's LEF and are left out. Synthesized cells that repair resized
# stay in "others", so the growth of that class is their sizing. Spare cells and their tie cells are a class of
# their own, since their inverters and buffers would otherwise count as repair buffers and the rest as logic.
set classes {clock delay hold repair antenna spare others}
array set class_title {
    clock "clock buffers" delay "delay cells" hold "hold buffers" repair "repair buffers"
    antenna "antenna diodes" spare "spare cells" others "others"
}
proc class_of {name master} {
    if {[string match spare_* $name]} {
        return spare
    }
    if {[string match sg13g2_antenna* $master]} {
        return antenna
    }
    if {[string match hold* $name]} {
        return hold
    }
    if {[string match sg13g2_dly* $master]} {
        return delay
    }
    if {[regexp {^(clkbuf|clkload|clock_)} $name]} {
        return clock
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master] && ![regexp {^(_|u_)} $name]} {
        return repair
    }
    return others
}

proc measure {file} {
    global classes halo
    set db [odb::dbDatabase_create]
    if {[file extension $file] eq ".def"} {
        if {![info exists ::env(UTILIZATION_LEFS)]} {
            fail "a DEF needs its LEFs in UTILIZATION_LEFS"
        }
        foreach lef $::env(UTILIZATION_LEFS) {
            odb::read_lef $db $lef
        }
        odb::read_def [$db getTech] $file
    } else {
        odb::read_db $db $file
    }
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    foreach class $classes {
        dict set result area $class 0.0
        dict set result count $class 0
    }

    # standard cells
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
        set class [class_of [$inst getName] [$master getName]]
        dict set result area $class [expr {[dict get $result area $class] + \
            double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        dict set result count $class [expr {[dict get $result count $class] + 1}]
    }

    # free core: the rows, which the floorplan cuts round the macros' halos and removes from the bridge
    set core [$block getCoreArea]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    dict set result core $core_area
    dict set result free $row_area
    dict set result macros [llength $macros]
    dict set result outline [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set cells 0.0
    foreach class $classes {
        set cells [expr {$cells + [dict get $result area $class]}]
    }
    dict set result cells $cells
    odb::dbDatabase_destroy $db
    return $result
}

foreach {stage file} [list floorplan $floorplan_file final $final_file] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
    set figures($stage) [measure $file]
    if {[dict get $figures($stage) cells] <= 0.0 || [dict get $figures($stage) free] <= 0.0} {
        fail "no standard cells or no free core area in $file"
    }
    if {[dict get $figures($stage) macros] != $macro_count} {
        fail "[dict get $figures($stage) macros] macros in $file, $macro_count expected"
    }
}
if {[dict get $figures(floorplan) outline] ne [dict get $figures(final) outline]} {
    fail "the core of $final_file is not the outline of $floorplan_file"
}

# start on the fixed outline
set free [dict get $figures(floorplan) free]
set start [expr {100.0 * [dict get $figures(floorplan) cells] / $free}]
puts [format "core %.0f um2, %d macros with %s um halos, free %.0f um2" [dict get $figures(floorplan) core] $macro_count \
    $halo $free]
puts [format "start %.1f%% of the free core (%s, %.0f um2 of cells), target %s%% within %s points" $start \
    $floorplan_file [dict get $figures(floorplan) cells] $target $tolerance]

# growth by class
set final [expr {100.0 * [dict get $figures(final) cells] / [dict get $figures(final) free]}]
puts [format "%-16s %8s %12s %8s %12s %8s" class cells "area um2" added "added um2" points]
foreach class $classes {
    set added [expr {[dict get $figures(final) area $class] - [dict get $figures(floorplan) area $class]}]
    puts [format "%-16s %8d %12.0f %+8d %+12.0f %+8.2f" $class_title($class) [dict get $figures(final) count $class] \
        [dict get $figures(final) area $class] \
        [expr {[dict get $figures(final) count $class] - [dict get $figures(floorplan) count $class]}] $added \
        [expr {100.0 * $added / $free}]]
}
puts [format "final %.1f%% of the free core (%s), %+.1f points on the start, bound %.1f%% (start + %s points: %s)" \
    $final $final_file [expr {$final - $start}] [expr {$start + $margin}] $margin $margin_reason]

# verdict
set failures {}
if {abs($start - $target) > $tolerance} {
    lappend failures [format "start %.1f%% is not %s%% within %s points" $start $target $tolerance]
}
if {$final > $start + $margin} {
    lappend failures [format "final %.1f%% is more than %s points above the start of %.1f%%" $final $margin $start]
}
if {[llength $failures] > 0} {
    fail [join $failures ", and "]
}
puts "check_utilization: PASS"
