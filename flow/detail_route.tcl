read_db $::env(FLOW_WORK)/5_1_grt.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(FLOW_WORK)/5_2_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# antennas
# Each repair needs another detailed route, so at most three rounds are made.
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas -ratio_margin 10]} {
        break
    }
    detailed_route -output_drc $::env(FLOW_WORK)/5_2_route_drc.rpt \
        -droute_end_iter 64 -verbose 1
}
check_antennas

write_db $::env(FLOW_WORK)/5_2_route.odb
