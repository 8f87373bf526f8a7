set odb [expr {[info exists ::env(PAD_LIST_ODB)] ? $::env(PAD_LIST_ODB) : "build/flow/6_final.odb"}]
set output [expr {[info exists ::env(PAD_LIST_RST)] ? $::env(PAD_LIST_RST) : "doc/pads.rst"}]
read_db $odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# pad cells by side, from the centre of each pad's bond pad
set bond_of {}
foreach inst [$block getInsts] {
    if {[string match bondpad_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set net [[$inst findITerm pad] getNet]
        if {$net eq "NULL"} {
            error "pad_list: bond pad [$inst getName] is on no net"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![regexp {^IO_BOND_(.+)$} [$inst getName] -> pad]} {
            error "pad_list: bond pad [$inst getName] does not name its pad cell"
        }
        dict set bond_of $pad [list $x $y [$net getName]]
    }
}
set sides {west {} south {} east {} north {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    if {![dict exists $bond_of [$inst getName]]} {
        error "pad_list: pad [$inst getName] has no bond pad"
    }
    lassign [dict get $bond_of [$inst getName]] x y net
    set dx [expr {$x - $middle_x}]
    set dy [expr {$y - $middle_y}]
    if {abs($dx) > abs($dy)} {
        set side [expr {$dx < 0 ? "west" : "east"}]
    } else {
        set side [expr {$dy < 0 ? "south" : "north"}]
    }
    dict lappend sides $side [list [$inst getName] $master $x $y $net]
}

# package order
# Pin 1 is at the north end of the west side, and the pins run counterclockwise: west from north to south, south
# from west to east, east from south to north, north from east to west.
set order {}
foreach {side index direction} {west 3 -decreasing south 2 -increasing east 3 -increasing north 2 -decreasing} {
    set pads [lsort -integer -index $index $direction [dict get $sides $side]]
    if {[llength $pads] != 12} {
        error "pad_list: the $side side has [llength $pads] pads, not 12"
    }
    foreach pad $pads {
        lappend order [list $side {*}$pad]
    }
}

# three-state outputs and what enables them
set three_state {
    tdm_sout {in the bit periods of every slot that a ``SLOT_MAP`` entry maps (bit 7 set), from the frame that
        begins at the second frame pulse after the TDM port leaves reset, and with the same timing as the data}
    tdm_rout {as ``tdm_sout``}
    spi_miso {whenever ``spi_cs_n`` is low, whatever the state of ``rst_n``. It is driven low outside the data
        bytes of a read, and throughout while ``rst_n`` is low.}
}

# supplies
set domain {
    sg13g2_IOPadVdd {core VDD power}
    sg13g2_IOPadVss {core VSS ground}
    sg13g2_IOPadIOVdd {I/O VDDIO power}
    sg13g2_IOPadIOVss {I/O VSSIO ground}
}

set rows {}
set counts {}
set pin 0
foreach pad $order {
    lassign $pad side name master x y net
    incr pin
    set inst [$block findInst $name]
    if {[dict exists $domain $master]} {
        lassign [dict get $domain $master] supply kind direction
        set drive ""
        dict incr counts "$side $kind"
    } else {
        set terminal [$inst findITerm pad]
        if {[$inst findITerm c2p_en] ne "NULL"} {
            set direction "out, three-state"
        } elseif {[$inst findITerm c2p] ne "NULL"} {
            set direction out
        } else {
            set direction in
        }
        set drive [expr {[regexp {(\d+)mA$} $master -> milliamps] ? "$milliamps mA" : ""}]
        set supply I/O
        set bterm [[$terminal getNet] get1stBTerm]
        if {$bterm eq "NULL" || [$bterm getName] ne $net} {
            error "pad_list: pad $name does not reach the port $net"
        }
        set net "``$net``"
    }
    lappend rows [list $pin $side $net $direction $drive $supply $master \
        [format "%.0f, %.0f" [expr {$x / double($units)}] [expr {$y / double($units)}]]]
}
foreach side {west south east north} {
    foreach {kind count} {VDD 2 VSS 2 VDDIO 1 VSSIO 1} {
        set found [expr {[dict exists $counts "$side $kind"] ? [dict get $counts "$side $kind"] : 0}]
        if {$found != $count} {
            error "pad_list: the $side side has $found $kind pads, not $count"
        }
    }
}

# document
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach width $widths cell $row {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells " "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

set size [format %.0f [expr {([$die xMax] - [$die xMin]) / double($units)}]]
set channel [open $output w]
puts $channel "Musselshell-EC pad list
=======================

.. This file is generated by scripts/pad_list.tcl from a flow database. Edit the script, not this file.

The die has 48 pads, twelve on each side, in the kit's 3.3 V I/O cells. On every side six signal pads stand in the
middle, and two VDD, two VSS, one VDDIO and one VSSIO pad stand around them. Pins are numbered as in the 48-pin QFN:
pin 1 is at the north end of the west side, and the numbers run counterclockwise. Bond pad centres are in die
coordinates, with the origin at the south-west corner of the die, which is $size um square. This list is generated
by ``scripts/pad_list.tcl`` from the database ``[file tail $odb]``.

The supply domain is core (VDD and VSS, 1.2 V) or I/O (VDDIO and VSSIO, 3.3 V). Every signal pad switches at the I/O
supply at its bond pad and meets the core at 1.2 V.

[table {pin side {port or net} direction drive domain {pad cell} {bond pad (um)}} $rows]

Supplies
--------

The I/O supply nets are named ``IOVDD`` and ``IOVSS`` in the netlists and views. They are the VDDIO and VSSIO of the
requirements.

======= ========= ====== ===============================================================================
net     nominal   pads   feeds
======= ========= ====== ===============================================================================
VDD     1.2 V     8      core ring and grid, the SRAM macros and the core side of every pad cell
VSS     0 V       8      as VDD
IOVDD   3.3 V     4      output drivers and input buffers of the pad ring
IOVSS   0 V       4      as IOVDD
======= ========= ====== ===============================================================================

All four nets run around the ring through the pad cells, pad fillers and corners by abutment, so every signal pad
takes its I/O supply from the ring. Every VDD and VSS pad also joins the core ring on TopMetal1 and TopMetal2.

Three-state outputs
-------------------

Every output drives the board's 10 pF. Outside the times below the three-state outputs are in high impedance, so that
other devices can share the lines. ``tdm_sout`` and ``tdm_rout`` are also in high impedance while ``rst_n`` is low or
``CONTROL`` bit 0 holds the TDM port in reset. The enable of ``spi_miso`` is ``spi_cs_n`` alone.
"
set rows {}
foreach pad $order {
    lassign $pad side name master x y net
    if {[dict exists $three_state $net]} {
        lappend rows [list "``$net``" [regsub -all {\s+} [dict get $three_state $net] " "]]
    }
}
if {[llength $rows] != 3} {
    error "pad_list: [llength $rows] three-state outputs, not 3"
}
set wrapped {}
foreach row $rows {
    lassign $row port rule
    set lines {}
    set line ""
    foreach word $rule {
        if {[string length "$line $word"] > 92} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    lappend wrapped [list $port [lindex $lines 0]]
    foreach line [lrange $lines 1 end] {
        lappend wrapped [list "" $line]
    }
}
puts $channel "[table {port driven} $wrapped]"
close $channel
puts "pad_list: [llength $order] pads written to $output"
