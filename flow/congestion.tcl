read_db $::env(FLOW_WORK)/3_4_place.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)

# the settings of the routing stage
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::clock_layers
global_route -congestion_report_file $::env(FLOW_WORK)/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
