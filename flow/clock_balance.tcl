# clock latency balance
# The tree builder takes clock gates and macro clock pins as macro sinks and builds their tree apart from that of
# the registers that hang straight off a clock root, without matching the two. Registers behind gates then come
# up to 3.5 ns after the ungated ones, and the macros 2 ns before the registers that capture their outputs. Each
# gate, each leaf net of ungated registers and each leaf net of macro clock pins is a group. Delay cells go ahead
# of every group that lies well before the latest group of its clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
source flow/clock_cells.tcl

# a cell between a net and some of its loads, placed at the loads' centre
set balance_cells 0
proc insert_ahead {iterms master_name {prefix clock_balance}} {
    global block balance_cells
    set master [[ord::get_db] findMaster $master_name]
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    set net [[lindex $iterms 0] getNet]
    set name "${prefix}_$balance_cells"
    incr balance_cells
    set cell [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $cell setPlacementStatus PLACED
    return $cell
}

# clock leaves after legalisation
# The tree builder places its buffers before legalisation, and a buffer that falls on the macro band is moved up
# to 380 um, to one side of it. In run 12 that left leaf nets of up to 1,230 um and 46 register clock pins over
# 150 ps of slew at typical, up to 970 ps. Every register, latch, gate or macro clock pin more than 200 um from
# its driver gets a buffer beside it, shared by at most 8 such pins within 100 um of each other. A clock net
# with more than 8 loads is split, since the kit's fanout limit of 8 binds the trees too (run 12: a root buffer
# of one gated tree drove 16 buffers).
proc clock_pin_load {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [$master getName]
    return [expr {![string match sg13g2_buf_* $name] && ![string match sg13g2_dlygate* $name] \
        && ![string match sg13g2_antenna* $name]}]
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc clock_nets {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}
proc repair_clock_leaves {} {
    global block
    set micron [$block getDbUnitsPerMicron]
    set far_limit [expr {200 * $micron}]
    set near_limit [expr {100 * $micron}]
    set leaf 0
    set split 0
    foreach net [clock_nets] {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [iterm_xy $iterm]
            }
        }
        if {$driver eq {}} continue
        set far {}
        foreach iterm [$net getITerms] {
            if {[clock_pin_load $iterm] && [manhattan [iterm_xy $iterm] $driver] > $far_limit} {
                lappend far $iterm
            }
        }
        while {[llength $far] > 0} {
            set seed [iterm_xy [lindex $far 0]]
            set group {}
            set rest {}
            foreach iterm $far {
                if {[llength $group] < 8 && [manhattan [iterm_xy $iterm] $seed] <= $near_limit} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            insert_ahead $group sg13g2_buf_8 clock_leaf
            incr leaf
            set far $rest
        }
    }
    foreach net [clock_nets] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [list [lindex [iterm_xy $iterm] 0] $iterm]
            }
        }
        if {[llength $loads] <= 8} continue
        set parts [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $parts - 1) / $parts}]
        set sorted {}
        foreach load [lsort -integer -index 0 $loads] {
            lappend sorted [lindex $load 1]
        }
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            insert_ahead [lrange $sorted $first [expr {$first + $size - 1}]] sg13g2_buf_16 clock_split
            incr split
        }
    }
    puts "clock_balance: $leaf leaf buffers beside far clock pins, $split buffers splitting clock nets over 8 loads"
    return [expr {$leaf + $split}]
}

# registers and macro pins reached from a net through tree buffers, without passing a gate
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            lappend found {*}[sinks_below [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
            if {![string match sg13g2_slgcp_* [$master getName]]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# whether a net lies behind a clock gate, traced back through tree buffers
proc gated {net {trunk_is_root 1}} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$trunk_is_root && [string match u_trunk_gate.* [$driver getName]]} {
            return 0
        }
        if {[string match sg13g2_slgcp_* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

# groups: each gate with the registers behind it, and each leaf net of ungated registers or macro pins
# The trunk gate stands ahead of every group and counts as a root: delay ahead of it would move every sink.
proc balance_groups {} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_slgcp_* [$master getName]] && ![string match u_trunk_gate.* [$inst getName]]} {
            set registers [sinks_below [[$inst findITerm GCLK] getNet]]
            if {[llength $registers] > 0} {
                lappend groups [list [list [$inst findITerm CLK]] $registers]
            }
        }
    }
    foreach net [$block getNets] {
        set direct {}
        set gated 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match *CLK $pin]} {
                lappend direct $iterm
            } elseif {$pin eq "CLK" && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
                lappend direct $iterm
            }
        }
        # the falling-edge flip-flop behind its inverter is left alone
        set inverted 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
                set inverted 1
            }
        }
        if {[llength $direct] > 0 && !$inverted && ![gated $net]} {
            lappend groups [list $direct $direct]
        }
    }
    return $groups
}

# long trunk wires and far leaves, after the first legalisation
repair_clock_nets -max_wire_length 800
repair_clock_leaves
detailed_placement
estimate_parasitics -placement
puts "clock_balance: leaves repaired at [clock format [clock seconds] -format %T]"

# trunk buffers
# The trunks above the gates switch at every edge: in run 12 their 58 sg13g2_buf_16 took 1.76 mW of the 3.59 mW idle
# power. Every tree buffer that no gate lies ahead of is halved to sg13g2_buf_8, which adds about 0.3 ns of latency.
set halved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK" || [gated $out 0]} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr halved
}
estimate_parasitics -placement
puts "clock_balance: $halved trunk buffers halved"

# the latest group of each clock, before any cell is added, is the target of both passes
set groups [balance_groups]
set step 0.0
set latest {}
foreach group $groups {
    lassign $group heads registers
    set latency [mean_arrival $registers]
    if {$latency eq ""} continue
    set clock [get_name [lindex [get_property [sta_pin [lindex $registers 0]] clocks] 0]]
    if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} {
        dict set latest $clock $latency
    }
}
dict for {clock latency} $latest {
    puts [format "clock_balance: latest group of %s at %.2f ns" $clock $latency]
}
# A macro's read path is its tightest: on cd5cffd's routed database the macros' clock pins came 0.9 to 1.3 ns after
# their capture registers, which left 0.225 ns to the worst read against at least 1.07 ns on every write and address
# path but one. The macros are balanced 0.6 ns, one delay cell, ahead of the latest group, and the ECO moves each
# macro's clock again on extracted parasitics. Each SRAM has its own gate, so a group is a macro's when any of its
# sinks is a macro pin: run 21 judged a group by its head alone, advanced no macro, and read coef_b1_hi with 0.300 ns
# of slack at sign-off, its clock 0.77 ns after its capture registers.
set macro_advance 0.6
proc macro_group {group} {
    foreach iterm [lindex $group 1] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set macro_groups [lmap group $groups {macro_group $group}]
foreach pass {1 2} {
    set latencies {}
    foreach group $groups {
        lassign $group heads registers
        lappend latencies [mean_arrival $registers]
    }

    # the delay of one cell, measured once on the first group that needs it
    set inserted 0
    set index -1
    foreach group $groups latency $latencies {
        incr index
        lassign $group heads registers
        if {$latency eq ""} continue
        set clock [get_name [lindex [get_property [sta_pin [lindex $registers 0]] clocks] 0]]
        set missing [expr {[dict get $latest $clock] - $latency}]
        if {[lindex $macro_groups $index]} {
            set missing [expr {$missing - $macro_advance}]
        }
        if {$missing < 0.3} continue
        if {$step == 0.0} {
            insert_ahead $heads sg13g2_dlygate4sd3_1
            estimate_parasitics -placement
            set step [expr {max([mean_arrival $registers] - $latency, 0.1)}]
            set missing [expr {$missing - $step}]
            incr inserted
            puts [format "clock_balance: one delay cell adds %.2f ns" $step]
        }
        set count [expr {min(16, round($missing / $step))}]
        for {set cell 0} {$cell < $count} {incr cell} {
            insert_ahead $heads sg13g2_dlygate4sd3_1
        }
        incr inserted $count

        # a leaf is driven again by a buffer, which later cells then go ahead of
        if {[llength $heads] > 1} {
            set buffer [insert_ahead $heads sg13g2_buf_8]
            lset groups $index 0 [list [$buffer findITerm A]]
        }
    }
    estimate_parasitics -placement
    puts "clock_balance: pass $pass, $inserted delay cells"
}

# delay behind the gates
# A delay cell ahead of a gate switches at every edge, one behind it only while the gate is open. In run 12 the
# delay cells ahead of the gates took 0.56 mW of the 3.59 mW idle power. Once the groups are balanced, the cells
# ahead of each gate move behind it as far as its enable's setup slack allows, with 0.3 ns to spare.
set moved 0
if {$step > 0.0} {
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set chain {}
        set net [[$gate findITerm CLK] getNet]
        while 1 {
            set driver [single_driver $net]
            if {$driver eq {} || ![string match clock_balance_* [$driver getName]]} break
            if {[$driver getMaster] ne [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]} break
            if {[llength [input_loads $net]] != 1} break
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        if {[llength $chain] == 0} continue
        set slack [get_property [sta_pin [$gate findITerm GATE]] slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set count [expr {min([llength $chain], int(floor(($slack - 0.3) / $step)))}]
        if {$count <= 0} continue
        foreach cell [lrange $chain 0 [expr {$count - 1}]] {
            remove_delay_cell $cell
        }
        set loads [input_loads [[$gate findITerm GCLK] getNet]]
        for {set cell 0} {$cell < $count} {incr cell} {
            insert_ahead $loads sg13g2_dlygate4sd3_1 clock_behind
        }
        incr moved $count
    }
    estimate_parasitics -placement
}
puts "clock_balance: $moved delay cells moved behind their gates"
