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

# as in corners.tcl: pads are placed by the ring script, never by the resizer
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the SDCs leave the clocks ideal, so the built trees are propagated in every mode
foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Extraction takes each cut layer's resistance from the database, and the platform's setRC.tcl sets a tenth of the
# technology LEF's values there (2 ohm for Via1 to Via4 against 20), so extraction read every via low. The LEF's
# values are set back before each extraction.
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
