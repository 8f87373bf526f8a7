read_db $::env(FLOW_WORK)/3_1_global.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock trees
# A flip-flop's tree is the root that its clock pin reaches through gates, buffers and inverters: the clk pad or
# one of the test clock muxes. An odd count of inverters marks a falling-edge flip-flop.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while 1 {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_mux2_* -
            sg13g2_IOPadIn {
                return [list [$inst getName] $inverted]
            }
            default {
                error "scan_stitch: clock of [[$iterm getInst] getName] passes $master"
            }
        }
    }
}

# flip-flops by tree
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    lassign [clock_root [$inst findITerm CLK]] root inverted
    dict lappend groups [list $inverted $root] $inst
}

# order by location
# Each tree is swept in bands of rows, in alternate directions.
set band [expr {round(40.0 * $dbu)}]
dict for {key members} $groups {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set swept {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend swept [lindex $item 2]
    }
    dict set groups $key $swept
    puts "scan_stitch: tree [lindex $key 1][expr {[lindex $key 0] ? " (falling edge)" : ""}] [llength $members] flip-flops"
}

# synchroniser stages
# A synchroniser's second stage follows its first, so no chain ends on a first stage and the first stage feeds
# only its own successor. Both stages always share a tree.
set second {}
foreach inst $flops {
    if {[string match *stage1\$* [$inst getName]]} {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "scan_stitch: first stage [$inst getName] has [llength $loads] successors"
        }
        dict set second $inst [lindex $loads 0]
    }
}
set moved [dict values $second]
dict for {key members} $groups {
    set merged {}
    foreach inst $members {
        if {$inst in $moved} continue
        lappend merged $inst
        if {[dict exists $second $inst]} {
            lappend merged [dict get $second $inst]
        }
    }
    dict set groups $key $merged
}

# chains
# Every chain starts and ends on clk flip-flops, so that the scan ports meet only the clk tree outside shift.
# The SPI tree, rising edges first, sits in the middle of chain 0 and the TDM tree in the middle of chain 1. Each
# change of tree is then one that the functional constraints already bound between clk and another clock. The
# clk flip-flops fill the four chains to equal lengths in their swept order.
dict for {key members} $groups {
    if {$key ni {{0 pad_s_clk} {0 u_spi_clock_mux.u_cell} {1 u_spi_clock_mux.u_cell} {0 u_tdm_clock_mux.u_cell}}} {
        error "scan_stitch: unexpected clock tree $key"
    }
}
proc group {key} {
    global groups
    if {[dict exists $groups $key]} {
        return [dict get $groups $key]
    }
    return {}
}
set chains 4
set inserted [list [concat [group {0 u_spi_clock_mux.u_cell}] [group {1 u_spi_clock_mux.u_cell}]] \
    [group {0 u_tdm_clock_mux.u_cell}] {} {}]
set clk_flops [group {0 pad_s_clk}]
set total [llength $flops]
set taken 0
set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total * ($chain + 1) + $chains / 2) / $chains - ($total * $chain + $chains / 2) / $chains}]
    set count [expr {$length - [llength [lindex $inserted $chain]]}]
    if {$chain == $chains - 1} {
        set count [expr {[llength $clk_flops] - $taken}]
    }
    set end [expr {$taken + $count}]
    if {[dict exists $second [lindex $clk_flops [expr {$end - 1}]]]} {
        incr end
    }
    set own [lrange $clk_flops $taken [expr {$end - 1}]]
    set split [expr {[llength $own] / 2}]
    if {[dict exists $second [lindex $own [expr {$split - 1}]]]} {
        incr split
    }
    lappend chain_members [concat [lrange $own 0 [expr {$split - 1}]] [lindex $inserted $chain] \
        [lrange $own $split end]]
    set taken $end
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set scan_in_pads {pad_s_scan_in0 pad_s_scan_in1 pad_e_scan_in2 pad_e_scan_in3}
set scan_out_pads {pad_e_scan_out0 pad_e_scan_out1 pad_e_scan_out2 pad_e_scan_out3}
set latches 0

# the channels' east ends, where the output stages stand
set stage_master [$db findMaster sg13g2_sdfrbpq_1]
set low_master [$db findMaster sg13g2_tielo]
# The stages are clocked behind the trunk gate, which test_mode holds open in shift, so that they stand in the
# balanced tree with the other port registers.
set clk_net [[[$block findInst u_trunk_gate.u_cell] findITerm GCLK] getNet]
set core [$block getCoreArea]
set margin [expr {round(($::env(MACRO_HALO) + 5) * $dbu)}]
set stage_x [expr {[$core xMax] - $margin - [$stage_master getWidth]}]
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] == [$core xMax]} {
        lappend macro_rows [list [$box yMin] [$box yMax]]
    }
}
set channels {}
set macro_rows [lsort -integer -index 0 $macro_rows]
for {set index 0} {$index < [llength $macro_rows] - 1} {incr index} {
    set low [expr {[lindex $macro_rows $index 1] + $margin}]
    set high [expr {[lindex $macro_rows [expr {$index + 1}] 0] - $margin - [$stage_master getHeight]}]
    if {$high > $low} {
        lappend channels [list $low $high]
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]

    # scan input
    set scan_in [[[$block findInst [lindex $scan_in_pads $chain]] findITerm p2c] getNet]
    set previous {}
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        if {$previous eq {}} {
            $scd connect $scan_in
        } else {
            set source [[$previous findITerm Q] getNet]
            lassign [clock_root [$previous findITerm CLK]] previous_root previous_inverted
            lassign [clock_root [$inst findITerm CLK]] root inverted
            # A lockup latch, open while the launching clock is low, follows each rising edge flip-flop where
            # the tree changes or the next flip-flop takes the falling edge. Before a falling edge it holds the
            # bit until that edge, so that the falling edge flip-flop still takes one bit a period.
            if {!$previous_inverted && ($root ne $previous_root || $inverted)} {
                set name "scan_lockup_${chain}_$latches"
                set latch [odb::dbInst_create $block $latch_master $name]
                lassign [$inst getLocation] x1 y1
                $latch setLocation $x1 $y1
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                $tie setLocation $x1 $y1
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block "${name}_reset"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                set source [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $source
                puts "scan_stitch: chain $chain lockup latch from $previous_root to $root[expr {$inverted ? " (falling edge)" : ""}] after [$previous getName]"
                incr latches
            }
            $scd connect $source
        }
        set previous $inst
    }

    # output stage
    # Each chain ends on a flip-flop of its own beside its east pad, so that scan_out drives a short net into the
    # pad. Its functional input is tied low, which holds scan_out low outside shift.
    set pad [$block findInst [lindex $scan_out_pads $chain]]
    lassign [$pad getLocation] pad_x pad_y
    set stage [odb::dbInst_create $block $stage_master "scan_out_stage_$chain"]
    set stage_y [lindex [lsort -integer -index 1 [lmap channel $channels {
        lassign $channel low high
        list $channel [expr {abs(min(max($pad_y, $low), $high) - $pad_y)}]
    }]] 0 0]
    lassign $stage_y low high
    $stage setLocation $stage_x [expr {min(max($pad_y, $low), $high)}]
    $stage setPlacementStatus PLACED
    [$stage findITerm CLK] connect $clk_net
    [$stage findITerm SCD] connect [[$previous findITerm Q] getNet]
    [$stage findITerm SCE] connect [[$previous findITerm SCE] getNet]
    set tie [odb::dbInst_create $block $tie_master "scan_out_stage_${chain}_tie"]
    $tie setLocation $stage_x [expr {min(max($pad_y, $low), $high)}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "scan_out_stage_${chain}_reset"]
    [$tie findITerm L_HI] connect $tie_net
    [$stage findITerm RESET_B] connect $tie_net
    set low_tie [odb::dbInst_create $block $low_master "scan_out_stage_${chain}_low"]
    $low_tie setLocation $stage_x [expr {min(max($pad_y, $low), $high)}]
    $low_tie setPlacementStatus PLACED
    set low_net [odb::dbNet_create $block "scan_out_stage_${chain}_d"]
    [$low_tie findITerm L_LO] connect $low_net
    [$stage findITerm D] connect $low_net
    [$stage findITerm Q] connect [odb::dbNet_create $block "scan_out_stage_${chain}_q"]
    set previous $stage

    # scan output
    # The output pad's tie cell gives way to the chain's output stage.
    set c2p [$pad findITerm c2p]
    set tie_net [$c2p getNet]
    $c2p disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    $c2p connect [[$previous findITerm Q] getNet]
    puts "scan_stitch: chain $chain [expr {[llength $members] + 1}] flip-flops, from [[lindex $members 0] getName] to [$previous getName]"
}
puts "scan_stitch: $total flip-flops in $chains chains, $latches lockup latches"

global_connect
write_db $::env(FLOW_WORK)/3_2_scan.odb
write_verilog $::env(FLOW_WORK)/3_2_scan.v
