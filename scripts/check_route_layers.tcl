proc fail {text} {
    puts "check_route_layers: FAIL $text"
    exit 1
}

set design [expr {[info exists ::env(ROUTE_LAYERS_DESIGN)] ? $::env(ROUTE_LAYERS_DESIGN) : "build/flow/6_final.odb"}]
set limits_file [expr {[info exists ::env(ROUTE_LAYERS_LIMITS)] ? $::env(ROUTE_LAYERS_LIMITS) : \
    "signoff/musselshell.limits.toml"}]

# top signal layer from the limits
if {![file exists $limits_file]} {
    fail "$limits_file does not exist"
}
set stream [open $limits_file]
set limits [read $stream]
close $stream
if {![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits -> top_name]} {
    fail "no top_layer in $limits_file"
}

# design, from a database or from a DEF with its LEFs
if {![file exists $design]} {
    fail "$design does not exist"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    if {![info exists ::env(ROUTE_LAYERS_LEFS)] || [llength $::env(ROUTE_LAYERS_LEFS)] == 0} {
        fail "a DEF needs its LEFs in ROUTE_LAYERS_LEFS"
    }
    foreach lef $::env(ROUTE_LAYERS_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer $top_name]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} {
    fail "$top_name is not a routing layer of the technology"
}
set top_level [$top_layer getRoutingLevel]

# routed wires and vias of every signal and clock net
# A via counts by its upper layer, so a via up to the first layer above the limit is caught.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set shapes 0
set nets 0
array set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    lappend layers [$via getTopLayer]
                } else {
                    lappend layers [$shape getTechLayer]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lappend layers [$via getTopLayer]
            } else {
                lappend layers [$box getTechLayer]
            }
        }
    }
    if {[llength $layers] > 0} {
        incr nets
    }
    foreach layer $layers {
        incr shapes
        if {[$layer getRoutingLevel] > $top_level} {
            lappend above([$net getName]) [$layer getName]
        }
    }
}

# ports
# A port above the limit must lie on a pad cell or bond pad of its own net, whose shapes are the cell's and
# not routing.
set pad_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pads {}
    foreach iterm [$net getITerms] {
        set class [[[$iterm getInst] getMaster] getType]
        if {[string match PAD* $class] || $class eq "COVER" || [string match COVER_* $class]} {
            lappend pads [[$iterm getInst] getBBox]
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} continue
            set on_pad 0
            foreach pad $pads {
                if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin]
                        && [$box yMax] <= [$pad yMax]} {
                    set on_pad 1
                }
            }
            if {$on_pad} {
                incr pad_ports
            } else {
                lappend above([$net getName]) "port [$bterm getName] on [$layer getName]"
            }
        }
    }
}

# verdict
puts "signal and clock nets with wires $nets, wire and via shapes $shapes, top layer $top_name"
puts "port shapes above $top_name on a pad cell or bond pad of their net: $pad_ports"
if {$shapes == 0} {
    fail "$design has no routed signal wires"
}
if {[array size above] > 0} {
    foreach name [lsort -dictionary [array names above]] {
        puts "  $name: [join [lsort -unique $above($name)] {, }]"
    }
    set names [lsort -dictionary [array names above]]
    if {[llength $names] > 20} {
        set names [concat [lrange $names 0 19] "and [expr {[llength $names] - 20}] more"]
    }
    fail "nets above $top_name ([array size above]): [join $names {, }]"
}
puts "check_route_layers: PASS"
