read_db $::env(MACRO_SLACK_ODB)
source flow/corners.tcl
# a routed database comes with its extracted parasitics and its built clock trees
if {[info exists ::env(MACRO_SLACK_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc constraints/musselshell_$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(MACRO_SLACK_SPEF)
} else {
    read_sdc constraints/musselshell_$::env(MODE).sdc
    estimate_parasitics -placement
}

# every functional path into and out of the twelve macros, at the slow corner
set limit 0.5
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 12} {
    puts "macro_slack: FAIL [llength $macros] macros found, 12 expected"
    exit 1
}

set failures 0
foreach direction {from to} {
    set paths [find_timing_paths -$direction $macros -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "macro_slack: FAIL no timed path $direction the macros"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "worst path %s the macros: slack %.3f ns, %s -> %s" $direction $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < $limit} {
        incr failures
    }
}
if {$failures > 0} {
    puts "macro_slack: FAIL below $limit ns"
    exit 1
}
puts "macro_slack: PASS"
