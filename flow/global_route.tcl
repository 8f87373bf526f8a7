read_db $::env(FLOW_WORK)/4_2_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the SDC leaves the clocks ideal, so the built trees are propagated here
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# macro antenna diodes
# The SRAM abstracts state no antenna areas, so check_antennas cannot see charge on their pins. A diode goes
# beside each macro input and beside each gate that a macro output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "global_route: $diodes macro antenna diodes"
detailed_placement
global_connect

# routing resources
# Nets between the north and south channels cross the macro band only at the bridge, up to 800 um aside. With
# Metal2 and Metal3 reduced by 0.65 and 0.5 the bridge filled, and 11,956 overflows stayed over the macros. At
# 0.3 the router found the detours and ended with none.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::clock_layers
pin_access
global_route -congestion_report_file $::env(FLOW_WORK)/5_1_congestion.rpt -verbose
puts "global_route: routed at [clock format [clock seconds] -format %T]"

# repair at global-route parasitics
# Run 13's repair_design made no progress here in 27 minutes, on nets that ran up to 3 mm round the macro rows. With
# the bridge repeaters no net crosses the band unbuffered, and the repair runs on the routes' own lengths.
proc stamp {step} {
    puts "global_route: $step at [clock format [clock seconds] -format %T]"
}
proc route_repairs {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(FLOW_WORK)/5_1_congestion_repair.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
route_repairs
stamp "design repaired"
estimate_parasitics -global_routing
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp
route_repairs
stamp "setup repaired"
# Hold is left to the repair at extracted parasitics: here the resizer legalized the whole placement after each hold
# buffer (run 19, 318 endpoints, about 8 s a buffer).

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_WORK)/5_1_grt.odb
write_guides $::env(FLOW_WORK)/5_1_grt.guide
