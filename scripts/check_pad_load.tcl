# board load of the output pads
# Sign-off counts the tri-state pads' own pad-pin capacitance (0.25 pF in their Liberty) on top of the board's
# 10 pF, against tables that end at 10 pF. This check stands in: every output pad's pad pin reaches only its bond pad
# or port, with no wire of its own, and every SDC loads the outputs with at most the board's 10 pF.
proc fail {text} {
    puts "check_pad_load: FAIL $text"
    exit 1
}

set design [expr {[info exists ::env(PAD_LOAD_DESIGN)] ? $::env(PAD_LOAD_DESIGN) : "build/flow/6_final.odb"}]
set sdc_files [expr {[info exists ::env(PAD_LOAD_SDC)] ? $::env(PAD_LOAD_SDC) : [glob -nocomplain constraints/*.sdc]}]
set board_pf 10.0

# design, from a database or from a DEF with its LEFs
if {![file exists $design]} {
    fail "$design does not exist"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    if {![info exists ::env(PAD_LOAD_LEFS)] || [llength $::env(PAD_LOAD_LEFS)] == 0} {
        fail "a DEF needs its LEFs in PAD_LOAD_LEFS"
    }
    foreach lef $::env(PAD_LOAD_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]

# pad nets
set pads 0
set errors {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadOut16mA sg13g2_IOPadTriOut16mA}} continue
    incr pads
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL"} {
        lappend errors "[$inst getName]: pad pin unconnected"
        continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
        lappend errors "[$inst getName]: net [$net getName] has a wire of its own"
    }
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {![string match bondpad_* [[$other getMaster] getName]]} {
            lappend errors "[$inst getName]: net [$net getName] also reaches [$other getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [$net getBTerms]] != 1} {
        lappend errors "[$inst getName]: net [$net getName] has [llength [$net getBTerms]] ports"
    }
}
if {$pads == 0} {
    fail "no output pad in $design"
}

# output loads of the constraints
if {[llength $sdc_files] == 0} {
    fail "no SDC file"
}
set loads 0
foreach file $sdc_files {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_load\s+(\S+)\s+(.*)$} $line -> value target]} {
            if {![string is double -strict $value]} {
                fail "$file: set_load value $value not read"
            }
            incr loads
            if {$value > $board_pf} {
                lappend errors "$file: set_load $value pF on $target, over the board's $board_pf pF"
            }
        }
    }
    close $stream
}
if {$loads == 0} {
    fail "no set_load in [join $sdc_files]"
}

if {[llength $errors] > 0} {
    fail "[llength $errors] faults: [join $errors {; }]"
}
puts "check_pad_load: PASS $pads output pads reach only their bond pads or ports, $loads output loads at most $board_pf pF"
