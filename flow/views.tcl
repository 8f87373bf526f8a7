read_db $::env(FLOW_WORK)/6_final.odb
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set block [ord::get_db_block]

# One corner a session: with several corners loaded, write_timing_model gives every corner's view the slow
# clock-to-output, which hides hold misses at the next level.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# func constraints without the input drivers
# write_timing_model counts the driving cell of a clock port into every arc, so the model is written from the
# signed-off func SDC with its set_driving_cell lines left out. Port delays, loads and derates are set aside by
# the command itself.
set channel [open constraints/musselshell_func.sdc]
set lines [split [read $channel] \n]
close $channel
set model_sdc $::env(FLOW_WORK)/views_func_model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics at the corner's scale
# Sign-off extracts with the platform's one rule file and scales the wire capacitance by 1.12 at slow and 0.88 at
# fast, as flow/eco.tcl does. Each corner's SPEF is that extraction with its C_UNIT scaled, so that the views time
# as sign-off does. The database keeps the technology LEF's cut resistances from flow/final.tcl.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $::env(FLOW_WORK)/views_$corner.nominal.spef
write_spef $nominal
set channel [open $nominal]
set text [read $channel]
close $channel
if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
    error "views: $nominal has no '*C_UNIT 1 PF' line to scale"
}
set spef $views/musselshell_$corner.spef
set channel [open $spef w]
puts -nonewline $channel [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
close $channel
file delete $nominal
read_spef $spef
puts "views: $corner parasitics $spef, C_UNIT $scale PF"

# timing model
set lib $views/musselshell_$corner.lib
write_timing_model -library_name musselshell_$corner -cell_name musselshell $lib

# supply pins
# The model writes the four supply ports as plain inputs. They are turned into pg_pin groups with the corner's
# voltages, so that the next level does not take them for signals.
set channel [open $lib]
set text [read $channel]
close $channel
foreach {name type} {VDD primary_power VSS primary_ground IOVDD primary_power IOVSS primary_ground} {
    set pattern [format {\n(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    set group "\n\\1pg_pin(\"$name\") \{\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1\}"
    if {![regsub $pattern $text $group text]} {
        error "views: no supply pin $name in $lib"
    }
}
lassign [dict get {slow {1.08 3.0} typ {1.2 3.3} fast {1.32 3.6}} $corner] core io
set map "  voltage_map(VDD, $core);\n  voltage_map(VSS, 0.0);\n  voltage_map(IOVDD, $io);\n  voltage_map(IOVSS, 0.0);\n"
if {![regsub {\n\s*nom_voltage\s*:[^\n]*\n} $text "&$map" text]} {
    error "views: no nom_voltage line in $lib"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "views: $corner timing model $lib"

# netlists and die abstract, written once
if {$corner eq "typ"} {
    write_verilog $views/musselshell.v
    write_verilog -include_pwr_gnd $views/musselshell_pg.v

    # die abstract
    # The supply nets' pins also hold the core ring and grid, which a package cannot reach. Each supply pin is cut
    # back to its bond pads here, in this session only, so the abstract has one pin shape on every bond pad.
    set bond_pads {}
    foreach inst [$block getInsts] {
        if {[string match bondpad_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $bond_pads] != 48} {
        error "views: [llength $bond_pads] bond pads, not 48"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape in $bond_pads} {
                    lappend kept [list [$box getTechLayer] {*}$shape]
                }
            }
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        foreach shape $kept {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$shape
            $bpin setPlacementStatus FIRM
        }
        puts "views: [$bterm getName] pins on [llength $kept] bond pads"
    }
    write_abstract_lef -bloat_occupied_layers $views/musselshell.lef
}
