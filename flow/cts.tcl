read_db $::env(FLOW_WORK)/3_4_place.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)

# repair buffers on clock nets
# repair_design buffers the long clock nets before any tree exists, and the tree builder then takes those buffers
# as sinks and leaves the branches behind them unbalanced. They are removed, following every clock from its pad
# through gates, muxes and inverters.
set clock_nets {}
foreach pad {pad_s_clk pad_w_tdm_clk pad_n_spi_sclk} {
    lappend clock_nets [[[ord::get_db_block] findInst $pad] findITerm p2c]
}
set pending {}
foreach iterm $clock_nets {
    lappend pending [$iterm getNet]
}
set clock_buffers {}
set seen {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_buf_* {
                lappend clock_buffers [$inst getName]
                lappend pending [[$inst findITerm X] getNet]
            }
            sg13g2_inv_* {
                lappend pending [[$inst findITerm Y] getNet]
            }
            sg13g2_slgcp_* {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
            sg13g2_mux2_* {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
}
puts "cts: [llength $clock_buffers] repair buffers removed from clock nets"
if {[llength $clock_buffers] > 0} {
    remove_buffers {*}$clock_buffers
}

# clock trees
# The kit's fanout limit of 8 binds the trees too, so leaves take at most 8 sinks and the trunk is buffered
# every 100 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets -balance_levels -dont_use_dummy_load \
    -obstruction_aware
detailed_placement
global_connect

write_db $::env(FLOW_WORK)/4_1_cts.odb
