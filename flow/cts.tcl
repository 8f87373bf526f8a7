read_db $::env(FLOW_WORK)/3_4_place.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)
puts "cts: start at [clock format [clock seconds] -format %T]"

# clock trees
# The kit's fanout limit of 8 binds the trees too, so leaves take at most 8 sinks. Trunk buffers every 300 um
# put the latest register group 0.8 ns earlier than every 100 um did (4.42 against 5.24 ns at slow, placement
# parasitics, cd5cffd's placement). The builder takes the root buffer for every level of a tree: with sg13g2_buf_16
# there, run 21's trees held 1,983 of them, 89,900 um2 or 4.6 points of the free core, switching in idle too. Root
# and levels are sg13g2_buf_8 and the leaves of at most 8 sinks within 60 um sg13g2_buf_4.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
    -repair_clock_nets -dont_use_dummy_load
puts "cts: tree built at [clock format [clock seconds] -format %T]"
detailed_placement
source flow/clock_balance.tcl
detailed_placement

# leaves that the last legalisation moved away from their driver
if {[repair_clock_leaves] > 0} {
    detailed_placement
}
global_connect
puts "cts: done at [clock format [clock seconds] -format %T]"

write_db $::env(FLOW_WORK)/4_1_cts.odb
