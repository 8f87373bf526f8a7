read_db $::env(FLOW_WORK)/3_2_scan.odb
source flow/corners.tcl
source flow/rebuffer_chains.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
# scan links that the stitch added across the band
source flow/bridge.tcl
estimate_parasitics -placement

# electrical
# The resizer skips nets under case analysis, so test_mode and scan_en are freed while their fanout is buffered.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins {pad_s_test_mode/p2c pad_s_scan_en/p2c}]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# timing at both corners
# Buffer removal stays off in every repair, so that the bridge repeaters keep the crossing nets short.
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -skip_buffer_removal -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect

write_db $::env(FLOW_WORK)/3_3_repair.odb
