set out [expr {[info exists ::env(MACRO_SLACK_SIGNOFF)] ? $::env(MACRO_SLACK_SIGNOFF) : "build/signoff/musselshell"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit 0.5

proc fail {text} {
    puts "macro_slack: FAIL $text"
    exit 1
}

source flow/signoff_session.tcl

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
