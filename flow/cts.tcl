read_db $::env(FLOW_WORK)/3_4_place.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
puts "cts: start at [clock format [clock seconds] -format %T]"

repair_clock_inverters
source flow/clock_tree.tcl
detailed_placement
global_connect

puts "cts: done at [clock format [clock seconds] -format %T]"

write_db $::env(FLOW_WORK)/4_1_cts.odb
