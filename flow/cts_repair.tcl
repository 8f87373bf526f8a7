read_db $::env(FLOW_WORK)/4_1_cts.odb
source flow/corners.tcl
source flow/rebuffer_chains.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the SDC leaves the clocks ideal, so the built trees are propagated here
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup at slow, hold at fast
# scan_en is freed for hold repair, so that the chains' short paths are padded too.
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp -skip_buffering
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins pad_s_scan_en/p2c]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins pad_s_scan_en/p2c]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -corner slow

write_db $::env(FLOW_WORK)/4_2_cts.odb
