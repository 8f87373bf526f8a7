read_db $::env(FLOW_WORK)/3_4_place.odb
source flow/corners.tcl
read_sdc constraints/musselshell_$::env(MODE).sdc
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max  -group_path_count 5 -format end
report_checks -path_delay min  -group_path_count 5 -format end
report_checks -path_delay max 
