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
