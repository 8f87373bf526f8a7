set out [expr {[info exists ::env(MACRO_SLACK_SIGNOFF)] ? $::env(MACRO_SLACK_SIGNOFF) : "build/signoff/musselshell"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit 0.5

proc fail {text} {
    puts "macro_slack: FAIL $text"
    exit 1
}

# sign-off's session of this mode at its slow corner
# The Liberty set and the SDC files are taken from the script that sign-off ran, so that the macros' and pads' views
# are exactly the ones that it timed with.
set corner {}
foreach script [lsort [glob -nocomplain $out/timing/$mode/*/sta.tcl]] {
    set stream [open $script]
    set text [read $stream]
    close $stream
    if {[string match {*"SIGNOFF_ROLE" "slow"*} $text]} {
        set corner [file tail [file dirname $script]]
        break
    }
}
if {$corner eq {}} {
    fail "no slow corner of mode $mode under $out/timing"
}
foreach item {libs sdc} {
    if {![regexp -line "^set ::so::$item \\\[list (.*)\\\]\$" $text -> words]} {
        fail "no $item in $script"
    }
    set $item [lmap {match word} [regexp -all -inline {"([^"]*)"} $words] {set word}]
}
set odb $out/layout/final.odb
set spef $out/parasitics/$corner.spef
foreach file [concat $libs $sdc [list $odb $spef]] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_db $odb
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
foreach file $sdc {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# The SPEF names its own hierarchy divider, which must be set while it is read.
set stream [open $spef]
set divider /
while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# worst path into and out of each macro
set macro_count [expr {[info exists ::env(MACRO_SLACK_MACROS)] ? $::env(MACRO_SLACK_MACROS) : 12}]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macros found, $macro_count expected"
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4
set rows {}
set failures 0
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    foreach {direction word} {to in from out} {
        set ends [find_timing_paths -$direction [get_cells $macro] -path_delay max -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            fail "no timed path $word of $macro"
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]

        # wire delay: every step from a driver to a load pin on the data path
        set wire 0.0
        set previous {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne {} && [sta::pin_direction $pin] eq "input"} {
                set wire [expr {$wire + $arrival - $previous}]
            }
            set previous $arrival
        }

        # clock latencies and common-path credit, from the path report
        # The launch latency is read at the line before the first data pin, which is the launching clock pin, and
        # the capture latency at the last pin ahead of the uncertainty and the setup time.
        set first [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
        sta::redirect_string_begin
        sta::report_path_end $end
        set report [sta::redirect_string_end]
        set edges {}
        set launch {}
        set capture {}
        set crpr 0.0
        set last {}
        foreach line [split $report \n] {
            if {![regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(\S.*)$} $line -> increment time description]} continue
            if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
                lappend edges $time
            } elseif {[llength $edges] == 1 && $launch eq {} && [string first "$first " $description] >= 0} {
                set launch [expr {$last - [lindex $edges 0]}]
            } elseif {[llength $edges] == 2 && $capture eq {}
                    && [regexp {^(clock uncertainty|library setup)} $description]} {
                set capture [expr {$last - [lindex $edges 1]}]
            } elseif {[string match "clock reconvergence pessimism" $description]} {
                set crpr $increment
            }
            if {[regexp {^[v^] } $description]} {
                set last $time
            }
        }
        if {$launch eq {} || $capture eq {}} {
            fail "no launch or capture clock latency in the report of the path $word of $macro"
        }

        lappend rows [list $macro $word $slack $launch $capture $crpr $wire \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {$slack < $limit} {
            incr failures
        }
    }
}

# table
puts "mode $mode at $corner, parasitics $spef, times in ns"
puts [format "%-34s %-4s %8s %8s %8s %7s %7s  %s" macro path slack launch capture crpr wire "startpoint -> endpoint"]
foreach row $rows {
    lassign $row macro word slack launch capture crpr wire start end
    puts [format "%-34s %-4s %8.3f %8.3f %8.3f %7.3f %7.3f  %s -> %s" $macro $word $slack $launch $capture $crpr \
        $wire $start $end]
}
set worst [lindex [lsort -real -index 2 $rows] 0]
puts [format "worst %s path of %s: %.3f ns" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
if {$failures > 0} {
    fail "$failures of [llength $rows] macro paths below $limit ns of setup slack"
}
puts "macro_slack: PASS"
