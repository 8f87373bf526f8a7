read_db $::env(FLOW_WORK)/$::env(FINAL_INPUT).odb
set ::clock_tree_built 1
source flow/scenes.tcl
# the database keeps the technology LEF's cut resistances, for extraction here and in every later reader
set_lef_cut_resistances

# fill cells
# Decap cells are left out, since they break the kit's Metal1 spacing next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(FLOW_WORK)/6_final.odb
write_def $::env(FLOW_WORK)/6_final.def
write_verilog $::env(FLOW_WORK)/6_final.v

# routed timing in every mode and corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_WORK)/6_final.spef
read_corner_parasitics $::env(FLOW_WORK)/6_final.spef
foreach mode $::modes {
    foreach corner {slow fast} {
        set scene [sta::find_scene ${mode}_$corner]
        puts [format "final: %s %s worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -scenes func_slow
report_checks -path_delay min -group_path_count 3 -scenes {func_fast shift_slow}
