read_db $::env(FLOW_WORK)/6_final.odb
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# one corner a session, so that each timing model carries only its own delays
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# the SDC leaves the clocks ideal, so the built trees are propagated here
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name musselshell_$corner $views/musselshell_$corner.lib

# corner-free views, written once
if {$corner eq "typ"} {
    write_spef $views/musselshell.spef
    write_verilog $views/musselshell.v
    write_abstract_lef -bloat_occupied_layers $views/musselshell.lef
    write_sdc -no_timestamp $views/musselshell.sdc
}
