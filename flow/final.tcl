read_db $::env(FLOW_WORK)/5_3_eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the SDC leaves the clocks ideal, so the built trees are propagated here
set_propagated_clock [all_clocks]

# fill cells
# Decap cells are left out, since they break the kit's Metal1 spacing next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(FLOW_WORK)/6_final.odb
write_def $::env(FLOW_WORK)/6_final.def
write_verilog $::env(FLOW_WORK)/6_final.v

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_WORK)/6_final.spef
read_spef $::env(FLOW_WORK)/6_final.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -corner slow
report_checks -path_delay min -group_path_count 3 -corner fast
