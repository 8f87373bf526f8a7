# fan-in cones of the changed registers in the resynthesised netlist
# Buffers are taken as wires, since the flow removes synthesis buffers before placement. A cone ends at register,
# latch, clock gate, SRAM and pad outputs and at ports.
read_db $::env(FLOW_WORK)/1_synth.odb
set block [ord::get_db_block]
set registers $::env(PATCH_REGISTERS)
set cone_file $::env(FLOW_WORK)/patch_cones.tcl
source flow/eco_procs.tcl

proc is_buffer {master} {
    return [regexp {^sg13g2_buf_[0-9]+$} [$master getName]]
}

# the net that a chain of buffers starts from
proc root_net {net} {
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set cells [dict create]
set boundary [dict create]
set outputs [dict create]
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch_cone: register $name not found in the resynthesised netlist"
    }
    set input [root_net [[$inst findITerm D] getNet]]
    dict set outputs $name [$input getName]
    set todo [list $input]
    set seen [dict create]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] != 1} {
                error "patch_cone: net [$net getName] has no driver"
            }
            dict set boundary [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
            continue
        }
        set cell [$driver getInst]
        if {[is_boundary [$cell getMaster]]} {
            dict set boundary [$net getName] [list pin [$cell getName] [[$driver getMTerm] getName]]
            continue
        }
        set pins {}
        foreach iterm [$cell getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin_net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set pin_net [root_net $pin_net]
                lappend todo $pin_net
            }
            lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        }
        dict set cells [$cell getName] [list [[$cell getMaster] getName] $pins]
    }
}

set channel [open $cone_file w]
puts $channel "# written by flow/patch_cone.tcl from the resynthesised netlist"
puts $channel [list set patch_outputs $outputs]
puts $channel [list set patch_cells $cells]
puts $channel [list set patch_boundary $boundary]
close $channel
puts "patch_cone: [dict size $cells] cells, [dict size $boundary] inputs, for [llength $registers] registers"
dict for {name cell} $cells {
    puts "patch_cone: $name [lindex $cell 0]"
}
dict for {net source} $boundary {
    puts "patch_cone: input $net from $source"
}
