# kept wires in the router's own form
# The detailed router reads a kept wire path by path and starts a new segment at a corner only on a plain point. Where
# a path turns onto a point with an extension, it joins the corner's two ends into one diagonal and stops (DRT-1010).
# Its own wires hold one segment, via or patch to a path, and it reads them back unchanged. Extraction orders every
# wire into long paths that run onto the zero-extension stubs at the SRAM and pad pins, and drops the patches (all
# 117,535 on run 29's final database), so the routed wires must be copied around it. A wire in any other form is
# written again one segment, via or patch to a path, with the same shapes, so that the router reads it.

# true when every path holds one segment, one via or one patch
proc wire_in_router_form {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                set items -1
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT - \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_RECT {
                if {[incr items] > 1} {
                    return 0
                }
            } \
            default {
                return 0
            }
    }
    return 1
}

# The Tcl decoder cannot return a patch's offsets, so they are read from the wire's operands: the opcode of a patch
# (14 under the mask 0x1f) carries its first offset and the next three operands the others.
proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    return $patches
}

# Segments, vias and patches of a wire, with each end's extension as the shapes are drawn: an extended point on a
# point sets the extension there, a plain point on an extended one clears it, and a via clears it. Returns an empty
# list for a wire that holds a non-default rule or a square of a point alone, which are left to the router.
proc wire_items {wire} {
    set patches [wire_patches $wire]
    set patch_index 0
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set points 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set points 0
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension ""
                }
                if {$points == 0} {
                    set point [list $x $y $extension]
                } elseif {$x == [lindex $point 0] && $y == [lindex $point 1]} {
                    if {$extension eq "" && [lindex $point 2] eq ""} {
                        return {}
                    }
                    lset point 2 $extension
                } else {
                    lappend items [list segment $layer {*}$point $x $y $extension]
                    set point [list $x $y $extension]
                }
                incr points
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                    lappend items [list via $layer [lindex $point 0] [lindex $point 1] $via addVia]
                } else {
                    set via [$decoder getTechVia]
                    lappend items [list via $layer [lindex $point 0] [lindex $point 1] $via addTechVia]
                }
                set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
                lset point 2 ""
            } \
            $odb::dbWireDecoder_RECT {
                lappend items [list patch $layer [lindex $point 0] [lindex $point 1] {*}[lindex $patches $patch_index]]
                incr patch_index
            } \
            $odb::dbWireDecoder_RULE {
                return {}
            }
    }
    return $items
}

proc add_point {encoder x y extension} {
    if {$extension eq ""} {
        $encoder addPoint $x $y
    } else {
        $encoder addPoint $x $y $extension
    }
}

proc write_router_form {wire items} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    set type [$decoder getWireType]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        lassign $item kind layer x y
        $encoder newPath $layer $type
        switch $kind {
            segment {
                lassign $item - - x0 y0 extension0 x1 y1 extension1
                add_point $encoder $x0 $y0 $extension0
                add_point $encoder $x1 $y1 $extension1
            }
            via {
                lassign $item - - - - via command
                $encoder addPoint $x $y
                $encoder $command $via
            }
            patch {
                $encoder addPoint $x $y
                $encoder addRect {*}[lrange $item 4 7]
            }
        }
    }
    $encoder end
}

proc keep_wires {} {
    set rewritten 0
    set destroyed 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [wire_in_router_form $wire]} continue
        set items [wire_items $wire]
        if {[llength $items] == 0} {
            odb::dbWire_destroy $wire
            incr destroyed
            continue
        }
        write_router_form $wire $items
        $net setWireOrdered 0
        incr rewritten
    }
    puts "eco: $rewritten kept wires written again in the router's form, $destroyed destroyed"
}
