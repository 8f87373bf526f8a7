read_db $::env(FLOW_WORK)/3_1_global.odb
source flow/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# constraints of the mode
# Every warning while the SDC is read counts, so that a name that matches nothing stops the flow.
sta::redirect_string_begin
read_sdc constraints/musselshell_$::env(MODE).sdc
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        puts "ci_checks: FAIL sdc: $line"
        incr failures
    }
}

# unconstrained endpoints and clocks
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts $messages
if {[string trim $messages] ne ""} {
    puts "ci_checks: FAIL check_setup reports the lines above"
    incr failures
}
sta::redirect_string_begin
report_checks -unconstrained -format end -group_path_count 1000000 -endpoint_path_count 1
set messages [sta::redirect_string_end]
set unconstrained [regexp -all -line {\(unconstrained\)} $messages]
if {$unconstrained > 0} {
    puts $messages
    puts "ci_checks: FAIL $unconstrained unconstrained endpoints"
    incr failures
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ci_checks: FAIL macro $name is [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ci_checks: FAIL macro $name lies outside the core"
        incr failures
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
        puts "ci_checks: FAIL macro $name is off the 5 nm grid"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "ci_checks: FAIL macro $name overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "ci_checks: [llength $macros] macros"

# supply pins
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 20} {
                puts "ci_checks: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    puts "ci_checks: FAIL $open_pins supply pins unconnected"
    incr failures
}

if {$failures == 0} {
    puts "ci_checks: PASS mode $::env(MODE)"
} else {
    puts "ci_checks: FAIL mode $::env(MODE), $failures failures"
}
