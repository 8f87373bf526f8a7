foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}

if {[info exists ::env(POWER_ODB)]} {
    read_db $::env(POWER_ODB)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design musselshell
}
read_sdc constraints/musselshell_func.sdc

# parasitics
# A placed database has no SPEF yet, so its wires are estimated from the placement.
if {[info exists ::env(POWER_ODB)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(POWER_SPEF)
}

read_saif -scope musselshell_tb/dut $::env(POWER_SAIF)
report_power -digits 6
