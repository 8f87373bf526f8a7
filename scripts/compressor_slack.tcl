# worst setup path of the mu-law and A-law compressor, from u_suppressor.out_sample through the bridge to
# u_dt_seq.sout_code, in sign-off's func session at its slow corner
set out [expr {[info exists ::env(COMPRESSOR_SLACK_SIGNOFF)] ? $::env(COMPRESSOR_SLACK_SIGNOFF) : "build/signoff/musselshell"}]
set mode func

proc fail {text} {
    puts "compressor_slack: FAIL $text"
    exit 1
}

source flow/signoff_session.tcl

# registers only: the scan flops' tie cells carry the register's name too
proc registers {pattern} {
    set found {}
    foreach cell [get_cells $pattern] {
        if {[string match {*$_*_} [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set starts [registers u_suppressor.out_sample*]
set ends [registers u_dt_seq.sout_code*]
if {[llength $starts] != 14 || [llength $ends] != 8} {
    fail "[llength $starts] out_sample and [llength $ends] sout_code registers found, 14 and 8 expected"
}
sta::redirect_string_begin
report_checks -from $starts -to $ends -path_delay max -fields {cap slew fanout} -digits 3
set report [sta::redirect_string_end]
puts $report
if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end]
        || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
    fail "no timed path from out_sample to sout_code"
}
puts [format "compressor_slack: %s, %s to %s, setup %.3f ns at %s" $out $start $end $slack $corner]
