set views $::env(VIEW_DIR)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

# die abstract and timing model, timed as the next level will time them
if {$step eq "model"} {
    read_lef $views/musselshell.lef
    set master [[ord::get_db] findMaster musselshell]
    if {$master eq "NULL"} {
        error "check_views: $views/musselshell.lef has no macro musselshell"
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "check_views: lef size %.3f %.3f class %s" [expr {[$master getWidth] / double($units)}] \
        [expr {[$master getHeight] / double($units)}] [$master getType]]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set width [expr {([$box xMax] - [$box xMin]) / double($units)}]
                set height [expr {([$box yMax] - [$box yMin]) / double($units)}]
                lappend shapes [format "%s:%.1fx%.1f" [[$box getTechLayer] getName] $width $height]
            }
        }
        puts "check_views: lef pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join $shapes ,]"
    }

    read_liberty $views/musselshell_$corner.lib
    set library [lindex [get_libs musselshell_$corner] 0]
    if {$library eq ""} {
        error "check_views: $views/musselshell_$corner.lib gives no library musselshell_$corner"
    }

    # one instance of the die, with every signal pin on a port of the same name
    set buses {}
    set scalars {}
    foreach pin [get_lib_pins musselshell_$corner/musselshell/*] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        if {$name in {VDD VSS IOVDD IOVSS}} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set bus_direction $bus $direction
        } else {
            lappend scalars $name $direction
        }
    }
    set wrapper [file rootname $::env(CHECK_LOG)].v
    set channel [open $wrapper w]
    set declarations {}
    set connections {}
    foreach {name direction} $scalars {
        lappend declarations "    $direction $name;"
        lappend connections ".$name\($name\)"
    }
    dict for {bus bits} $buses {
        lappend declarations "    [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$bits]:0\] $bus;"
        lappend connections ".$bus\($bus\)"
    }
    puts $channel "module package ([join [concat [dict keys $scalars] [dict keys $buses]] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    musselshell die ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design package

    # clocks at the specification's periods, propagated so that the model's clock-to-out counts from the pin
    create_clock -name clk -period 9.615 [get_ports clk]
    create_clock -name tdm_clk -period 122.07 [get_ports tdm_clk]
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
    set_propagated_clock [all_clocks]
    set_load -pin_load $::env(CHECK_LOAD_PF) [all_outputs]

    # clock-to-out, setup and hold of every arc, in ns at the board load
    set arcs 0
    foreach clock {clk tdm_clk spi_sclk} {
        foreach edge [get_timing_edges -from [get_pins die/$clock]] {
            set role [$edge role]
            set port [get_full_name [$edge to_pin]]
            regsub {^die/} $port {} port
            if {$role eq "Reg Clk to Q"} {
                set kind clock_to_out
            } elseif {$role in {setup hold recovery removal}} {
                set kind $role
            } else {
                continue
            }
            set worst {}
            foreach arc [$edge timing_arcs] {
                set clock_edge [$arc from_edge_name]
                lappend worst [expr {[tcl::mathfunc::max {*}[$edge arc_delays $arc]] * 1e9}]
            }
            puts [format "check_views: liberty %s %s %s %s %s %.4f" $corner $kind $port $clock $clock_edge \
                [tcl::mathfunc::max {*}$worst]]
            incr arcs
        }
    }
    if {$arcs == 0} {
        error "check_views: the timing model has no clocked arc"
    }
    puts "check_views: liberty $corner read"
}

# gate netlist, with its parasitics where given
if {$step eq "netlist"} {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $views/$::env(CHECK_NETLIST)
    link_design musselshell
    set block [ord::get_db_block]
    puts [format "check_views: netlist %s instances %d nets %d ports %d" $::env(CHECK_NETLIST) \
        [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $views/$::env(CHECK_SPEF)
        set report [file rootname $::env(CHECK_LOG)].rpt
        report_parasitic_annotation -report_unannotated > $report
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> \
                count listed partial]} {
            error "check_views: cannot read the parasitic annotation report $report"
        }

        # A net between a port, its pad cell and its bond pad meets by abutment and has no wire, and so has a net
        # with no load, such as the unused read port of a two-port SRAM. Neither needs parasitics.
        set pad_nets 0
        set unloaded 0
        set missing {}
        foreach driver [split [string trim $listed] \n] {
            set driver [string trim $driver]
            if {[set bterm [$block findBTerm $driver]] ne "NULL"} {
                set net [$bterm getNet]
            } elseif {[set iterm [$block findITerm $driver]] ne "NULL"} {
                set net [$iterm getNet]
            } else {
                error "check_views: unannotated driver $driver is not in the netlist"
            }
            if {$net eq "NULL"} {
                incr unloaded
                continue
            }
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            set outside 1
            foreach iterm [$net getITerms] {
                if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
                    set outside 0
                }
            }
            if {$loads == 0} {
                incr unloaded
            } elseif {$outside} {
                incr pad_nets
            } else {
                lappend missing $driver
            }
        }
        if {$pad_nets + $unloaded + [llength $missing] != $count} {
            error "check_views: $count unannotated drivers reported, [expr {$pad_nets + $unloaded + [llength $missing]}] read"
        }
        puts [format "check_views: spef %s unannotated %d partial %d pad_nets %d unloaded %d" \
            $::env(CHECK_SPEF) [llength $missing] $partial $pad_nets $unloaded]
        foreach driver [lrange $missing 0 9] {
            puts "check_views: unannotated $driver"
        }
    }
}
