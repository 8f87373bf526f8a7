read_db $::env(FLOW_WORK)/3_3_repair.odb
source flow/corners.tcl
source flow/rebuffer_chains.tcl
read_sdc $::env(SDC_FILE)

detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Cells that the global placer left in halos move far when legalized, so setup is repaired once more.
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -corner slow

write_db $::env(FLOW_WORK)/3_4_place.odb
