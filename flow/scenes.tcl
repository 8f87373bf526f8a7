# every mode at both corners
# Sign-off times the design in func, shift, bist and capture. In shift and capture the core clock pad clocks the TDM
# and SPI domains through the test clock muxes, so paths that cross between the trees and the port paths get hold
# checks that func never makes (run 14 at sign-off: 288 hold misses in shift at slow, up to -2.14 ns). Repair after
# routing therefore sees one scene for each mode and corner. Modes are named as in the sign-off configuration.
set ::modes {func shift bist capture}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
foreach mode $::modes {
    read_sdc -mode $mode constraints/musselshell_$mode.sdc
}
foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
# the estimates' layer values need the scenes
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_rc.tcl

# as in corners.tcl: pads are placed by the ring script, never by the resizer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Commands that name clocks, pins or case analysis act on the mode of the command scene. set_mode leaves that scene
# alone: after it, all_clocks still gave the last read mode's clock (capture), so up to run 16 only capture had
# propagated clocks and func, shift and bist were timed and repaired with ideal clocks (run 16's ECO database: -1.02 ns
# of setup in func with ideal clocks, -1.76 ns propagated). use_mode sets the command scene to the mode's slow scene.
proc use_mode {mode} {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    if {[sta::cmd_mode_name] ne $mode} {
        error "use_mode: the command mode is [sta::cmd_mode_name], not $mode"
    }
}

# the SDCs leave the clocks ideal, so the built trees are propagated in every mode
foreach mode $::modes {
    use_mode $mode
    set_propagated_clock [all_clocks]
    puts "scenes: $mode: [llength [all_clocks]] clocks propagated"
}
use_mode func

# The platform's setRC.tcl leaves a tenth of the technology LEF's cut resistances in the database (2 ohm for Via1 to
# Via4 against 20), which the placement and global-route estimates of changed nets use. Sign-off sets the LEF's
# values before its extraction, and so does the flow. The extraction itself was the same either way on run 14's
# database (every net's resistance in the flow's and sign-off's parasitics agreed), so the gap between the flow's
# and sign-off's slack lay in the corner scaling below, not here.
proc set_lef_cut_resistances {} {
    set tech [ord::get_db_tech]
    set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
    set layer ""
    set type ""
    set set_layers {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[string match "#*" $line]} continue
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^TYPE\s+(\S+)} $line -> kind]} {
            set type $kind
        } elseif {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            lappend set_layers "$layer $ohms"
            set type ""
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set type ""
        }
    }
    close $channel
    if {[llength $set_layers] == 0} {
        error "no cut layer resistance found in the technology LEF"
    }
    puts "cut resistances from the technology LEF (ohm): [join $set_layers {, }]"
}

# Sign-off reads slow with the maximum RC and fast with the minimum: its parasitics carry the typical extraction with
# the wire capacitance scaled by 1.12 and 0.88 (the C_UNIT of run 14's sign-off parasitics). Read at one scale, the
# flow saw -1.07 ns of setup at slow where sign-off saw -2.06 ns on the same database, and missed hold in capture
# by less. The typical extraction is read here at the same scales.
set ::rc_scale {slow 1.12 fast 0.88}
proc read_corner_parasitics {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
        error "$spef has no '*C_UNIT 1 PF' line to scale"
    }
    dict for {corner scale} $::rc_scale {
        set scaled [file rootname $spef].$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $channel
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner $scaled
        }
    }
}
