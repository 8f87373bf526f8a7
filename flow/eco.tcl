# rounds
# A second round repairs what the first round's routes left.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
read_db $::env(FLOW_WORK)/$input.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/rebuffer_chains.tcl
source flow/clock_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# estimates at sign-off's corner scales
# Sign-off reads slow with the extracted wire capacitance scaled by 1.12 and fast by 0.88 (rc_scale in scenes.tcl),
# and the platform's per-micron values estimate every scene alike. Run 23's ECO repaired to +0.067 ns at slow and
# its routes read -0.149 ns: the repair had swapped the pins of a 711 um net from a sg13g2_nand3_1 (_164744_ in
# u_suppressor to u_dt_seq.sout_code[0]), estimated it at 126 fF from placement and at 1.373 ns, and the slow
# extraction gave 145 fF and 1.584 ns. Over the 7,866 signal nets of 100 um or more of half perimeter on run 23's
# final database, the slow extraction read 1.093 times the estimated capacitance (median 1.089), about the scale
# itself. Nets that the repair changes are estimated with each corner's scale.
foreach scene [sta::scenes] {
    set scale [dict get $::rc_scale [lindex [split $scene _] end]]
    set signal_r [est::wire_signal_resistance $scene]
    set signal_c [expr {[est::wire_signal_capacitance $scene] * $scale}]
    set clock_r [est::wire_clk_resistance $scene]
    set clock_c [expr {[est::wire_clk_capacitance $scene] * $scale}]
    est::set_h_wire_signal_rc_cmd $scene $signal_r $signal_c
    est::set_v_wire_signal_rc_cmd $scene $signal_r $signal_c
    est::set_h_wire_clk_rc_cmd $scene $clock_r $clock_c
    est::set_v_wire_clk_rc_cmd $scene $clock_r $clock_c
    puts [format "eco: %s estimates signal wires at %.4f fF/um" $scene [expr {$signal_c * 1e9}]]
}

source flow/eco_procs.tcl

# routing settings of the global and detailed route stages
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::clock_layers
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set drc_report $::env(FLOW_WORK)/${output}_drc.rpt

stamp start
estimate_parasitics -placement

# Extraction reorders every wire, and the router then misreads the wires that it keeps: on run 12 the first pass
# saw 821,282 shorts and spacing and area errors. The routed wires are copied before the first extraction and put
# back after it.
set routed_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
}
extract_both_corners
dict for {name copy} $routed_wires {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
}
stamp extracted
report_state

# A round whose input already meets setup, hold and the capacitance limits in every scene leaves it as it is. Up to
# release 1.1 each routed round also destroyed and routed again the wires that end on the SRAM and pad pins (about 3,300
# nets, 35 to 55 minutes in run 24).
if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0 \
        && [sta::max_capacitance_violation_count] == 0} {
    file copy -force $::env(FLOW_WORK)/$input.odb $::env(FLOW_WORK)/$output.odb
    # The copy keeps its source's time to the second, older than the source itself, and make then took the round as
    # not done: run 26's make signoff ran it again before the own checks.
    file mtime $::env(FLOW_WORK)/$output.odb [clock seconds]
    puts "eco: $input meets setup, hold and capacitance: copied to $output unchanged"
    exit 0
}
if {[info exists ::env(ECO_CELLS_FIXED)] && $::env(ECO_CELLS_FIXED)} {
    error "eco: $input misses setup, hold or capacitance, and a metal-only release may not add or resize cells"
}
rename_clashing_nets

# placement before repair
set placed [record_placement]
set signatures_before [net_signatures]
stamp recorded

report_state

# repair at extracted parasitics
# Nets that the resizer changes are estimated from placement, every other net keeps its extracted parasitics.
# test_mode and scan_en are freed in every mode for the design repair, as at placement, so that their trees are
# repaired too (on run 12 the scan_en tree kept a 2.94 ns slew at the SCE pins). Timing repair sees every mode.
set test_controls {func {0 0} shift {1 1} bist {0 0} capture {1 0}}
foreach mode $::modes {
    use_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
    unset_case_analysis [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
}
repair_design -slew_margin 20 -cap_margin 20
foreach mode $::modes {
    use_mode $mode
    lassign [dict get $test_controls $mode] test_mode scan_en
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $test_mode [get_pins pad_s_test_mode/p2c]
    set_case_analysis $scan_en [get_ports scan_en]
    set_case_analysis $scan_en [get_pins pad_s_scan_en/p2c]
}
use_mode func
stamp repair_design
# Run 21's repair reached 0.001 ns of setup at slow and sign-off read -0.026 ns once the changed nets were routed
# (u_suppressor.out_sample[3] to u_dt_seq.sout_code[0]): the repair aims 0.05 ns above zero.
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100 -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100 -skip_last_gasp -skip_buffering
stamp repair_setup
# Run 15c left 47 slew and 29 capacitance violators after the setup repair; the design repair is made again before
# the hold repair, with the test controls held per mode.
# Margins: run 20's ECO left 0.050 ns of hold at fast and sign-off read -0.012 ns (u_suppressor.write_e[11] into
# u_suppressor.ana.u_macro/A_DIN[59]) once the changed nets were routed, and two SRAM input pins that the repair
# held to a tenth under their 0.5952 ns slew limit came 3 and 13 ps over it. The slew and capacitance margins are
# a fifth and the hold margin 0.1 ns.
repair_design -slew_margin 20 -cap_margin 20
stamp repair_design_again

# drivers over their capacitance limit on extracted wires
# The design repair buffers along a net's estimated tree, which reads a detoured route at about half its extracted
# load: run 23's trunk_enable, from a sg13g2_inv_1 875 um to the trunk clock gate, was estimated at 178 fF and
# extracted at 321 fF against the cell's 300 fF limit, and both repairs above left it. Each cell still over its limit
# at slow is replaced by the next drive strength of its family whose limit keeps the load as read here under four
# fifths of it; the slow Liberty's limits grow with the drive (0.3 pF for sg13g2_inv_1, 0.6 for _2, 1.2 for _4).
proc upsize_capacitance_violators {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4 -scenes [sta::find_scene func_slow]
    set report [sta::redirect_string_end]
    set upsized 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit load]} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family strength] || [[$inst getMaster] isPad]} {
            puts "eco: $pin_name carries $load pF against $limit pF: $master has no stronger size here"
            continue
        }
        set chosen ""
        foreach size {2 4 8 16} {
            if {$size <= $strength || [[ord::get_db] findMaster ${family}_$size] eq "NULL"} continue
            if {0.8 * $limit * $size / $strength >= $load} {
                set chosen ${family}_$size
                break
            }
        }
        if {$chosen eq ""} {
            puts "eco: $pin_name carries $load pF against $limit pF: no size of $family keeps it under four fifths"
            continue
        }
        replace_cell [$inst getName] [lindex [get_lib_cells */$chosen] 0]
        puts "eco: $pin_name carries $load pF against $limit pF: $master replaced by $chosen"
        incr upsized
    }
    puts "eco: $upsized drivers over their capacitance limit upsized"
}
upsize_capacitance_violators

# SRAM outputs over their load limit
# The design repair leaves nets driven by an SRAM as they are: run 21's sign-off read 68.9 and 66.0 fF on A_DOUT[0]
# and A_DOUT[2] of u_suppressor.syn at slow, routed 160 um to their registers, against the pins' 64 fF. Every SRAM
# output loaded with more than four fifths of that gets a buffer beside its pin.
set sram_output_limit 64e-15
set sram_outputs 0
set scene [sta::find_scene func_slow]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set net [get_nets -of_objects $pin]
        set load [$net capacitance $scene max]
        if {$load <= 0.8 * $sram_output_limit} continue
        set loads {}
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend loads [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            }
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_output -net_name sram_output_net
        puts [format "eco: %s/%s loaded with %.1f fF: buffered" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {$load * 1e15}]]
        incr sram_outputs
    }
}
puts "eco: $sram_outputs SRAM outputs buffered"
# Every hold miss left at sign-off since run 19 is into an SRAM input pin: run 19 A_BM[10] of hist0, run 20 A_DIN[59]
# of ana, run 21 B_ADDR[7] of coef_b2_hi at -0.038 ns after 0.1 ns of margin here. Up to release 1.1 the routes below
# destroyed and routed again the wires to the SRAM pins, so their hold moved by up to 0.14 ns after this repair. Those
# wires are kept since (keep_wires), and the raise below stays until a routed round shows that hold without it. The
# hold uncertainty at the SRAM clock pins is raised from the SDC's 0.05 ns to
# 0.25 ns for this repair only; the SRAM write and address paths have about 0.8 ns of setup slack or more (run 19).
# The BIST inputs are timed against the macros' own BIST clock pins: with only A_CLK and B_CLK raised, run 22 missed
# hold by 0.034 ns at B_BIST_ADDR[8] of coef_b2_hi.
set sram_clock_pins [get_pins {*u_macro/A_CLK *u_macro/B_CLK *u_macro/A_BIST_CLK *u_macro/B_BIST_CLK}]
if {[llength $sram_clock_pins] != 40} {
    error "eco: [llength $sram_clock_pins] SRAM clock pins found, 40 expected"
}
foreach mode $::modes {
    use_mode $mode
    set_clock_uncertainty -hold 0.25 $sram_clock_pins
}
use_mode func
# The hold repair may spend setup slack down to its setup margin: run 22's setup repair reached 0.059 ns, its hold
# repair left 0.015 ns, and sign-off read -0.031 ns.
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
foreach mode $::modes {
    use_mode $mode
    set_clock_uncertainty -hold 0.05 $sram_clock_pins
}
use_mode func
stamp repair_hold

# The hold repair can leave a few endpoints (RSZ-0064): in run 16, scan_in[0] and tdm_rin into their first registers
# in capture at slow, -0.31 and -0.08 ns, behind five delay cells each and 5.6 ns of clock latency. Each endpoint
# still failing gets delay cells on its own pin, about 0.55 ns each at slow, where its setup slack in every scene
# leaves room for 0.7 ns a cell and 0.3 ns besides.
proc mend_hold {} {
    set worst [dict create]
    foreach mode $::modes {
        foreach corner {slow fast} {
            set scene [sta::find_scene ${mode}_$corner]
            foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 \
                    -endpoint_path_count 1 -scenes $scene] {
                set name [get_full_name [$path pin]]
                set slack [$path slack]
                if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                    dict set worst $name $slack
                }
            }
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    dict for {name slack} $worst {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts [format "eco: hold at %s %.3f ns left: not a cell pin" $name [expr {$slack * 1e9}]]
            continue
        }
        set cells [expr {int(ceil((-$slack + 0.05e-9) / 0.55e-9))}]
        set setup 1.0
        foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set setup [expr {min($setup, [$path slack])}]
        }
        if {$setup < $cells * 0.7e-9 + 0.3e-9} {
            puts [format "eco: hold at %s %.3f ns left: setup slack %.3f ns leaves no room" $name \
                [expr {$slack * 1e9}] [expr {$setup * 1e9}]]
            continue
        }
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_mend -net_name hold_mend_net
        }
        puts [format "eco: hold at %s %.3f ns: %d delay cells" $name [expr {$slack * 1e9}] $cells]
    }
}
mend_hold
stamp mend_hold
report_state

# placement and routes of the changes
# Incremental global routing starts after the repairs: while it runs, each removed buffer merges the routes of
# two nets, and that fails on a detailed-routed database (GRT-0703).
place_and_route_changes $placed $signatures_before
