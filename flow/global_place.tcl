read_db $::env(FLOW_WORK)/2_3_pdn.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_WORK)/3_1_global.odb
