# nets between the channels on a placed or routed database
# Lists each net that passes the bridge through a repeater pair, with its driver, its far loads and the length of the
# pair's segment, and counts the signal nets that still have pins on both sides of the band without a pair.
read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# band of the two rows that stand back to back
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box yMax]]
    }
}
if {[llength $boxes] == 0} {
    error "crossing_nets: no macro in [set ::env(CROSSING_ODB)]"
}
set rows {}
foreach box [lsort -integer -index 0 $boxes] {
    lassign $box y0 y1
    if {[llength $rows] > 0 && $y0 < [lindex $rows end 1]} {
        lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
    } else {
        lappend rows [list $y0 $y1]
    }
}
set band {}
for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    if {[lindex $rows [expr {$index + 1}] 0] - [lindex $rows $index 1] < 20 * $dbu} {
        set band [list [lindex $rows $index 0] [lindex $rows [expr {$index + 1}] 1]]
    }
}
if {$band eq {}} {
    error "crossing_nets: no pair of macro rows stands back to back"
}
lassign $band band_low band_high
set middle [expr {($band_low + $band_high) / 2}]

# repeater pairs
set pairs 0
puts [format "%-6s %-48s %-40s %5s %9s" pair net driver loads "segment"]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match bridge_*_near [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set near [$block findInst $inst]
    set far [$block findInst [regsub {_near$} $inst _far]]
    if {$far eq "NULL"} {
        error "crossing_nets: $inst has no far repeater"
    }
    set net [[$near findITerm A] getNet]
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set loads [expr {[llength [[[$far findITerm X] getNet] getITerms]] - 1}]
    lassign [$near getLocation] x0 y0
    lassign [$far getLocation] x1 y1
    puts [format "%-6s %-48s %-40s %5d %9s" [regsub {^bridge_(\d+)_near$} $inst {\1}] [$net getName] $driver \
        $loads [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    incr pairs
}

# signal nets with pins on both sides and no pair
set left {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set north 0
    set south 0
    set paired 0
    foreach iterm [$net getITerms] {
        if {[string match bridge_* [[$iterm getInst] getName]]} {
            set paired 1
        }
        lassign [$iterm getAvgXY] found x y
        if {$y > $middle} {
            set north 1
        } else {
            set south 1
        }
    }
    if {$north && $south && !$paired} {
        lappend left "[$net getName] ([llength [$net getITerms]] pins)"
    }
}
puts "crossing_nets: [llength $left] signal nets with pins on both sides and no repeater pair"
foreach item $left {
    puts "  $item"
}
puts "crossing_nets: $pairs repeater pairs, band y [um $band_low] to [um $band_high] um"
