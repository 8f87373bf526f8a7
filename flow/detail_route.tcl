read_db $::env(FLOW_WORK)/5_1_grt.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the SDC leaves the clocks ideal, so the built trees are propagated here
set_propagated_clock [all_clocks]

# A bounded pass stops after DETAILED_ROUTE_END_ITERATION iterations and makes no antenna rounds, so that a
# database and GDS exist for sign-off while routing closure is still open.
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set antenna_rounds [expr {$end_iteration < 64 ? 0 : 3}]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::clock_layers
detailed_route -output_drc $::env(FLOW_WORK)/5_2_route_drc.rpt \
    -droute_end_iter $end_iteration -verbose 1

# antennas
# Each repair needs another detailed route, so at most three rounds are made. The rounds follow the checker's count,
# as in the ECO: run 20 spent a detailed route after repair_antennas returned true with no violation found.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    check_antennas
    if {[ant::antenna_violation_count] == 0} {
        break
    }
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(FLOW_WORK)/5_2_route_drc.rpt \
        -droute_end_iter $end_iteration -verbose 1
}
check_antennas

write_db $::env(FLOW_WORK)/5_2_route.odb
