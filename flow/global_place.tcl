read_db $::env(FLOW_WORK)/2_3_pdn.odb
source flow/corners.tcl
read_sdc $::env(SDC_FILE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# placement again around the bridge repeaters
# The first placement reads a crossing net as a straight line over the macros. With the repeaters held in the
# bridge, the second placement sees the detour and draws the crossing logic towards the bridge mouths.
set block [ord::get_db_block]
source flow/bridge.tcl
set sides [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    dict set sides [$inst getName] [expr {$y > $middle}]
}
foreach inst [$block getInsts] {
    if {[string match bridge_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_initial_place
foreach inst [$block getInsts] {
    if {[string match bridge_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# channel sides
# The second placement moves some cells across the band, which would make crossings without repeaters. Each such
# cell goes back to the edge of its own channel, straight across from where the placer put it.
set returned 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $sides $name]} continue
    lassign [$inst getLocation] x y
    set north [dict get $sides $name]
    if {$north && $y <= $middle} {
        $inst setLocation $x [expr {$band_high + $mouth_gap}]
        incr returned
    } elseif {!$north && $y > $middle} {
        $inst setLocation $x [expr {$band_low - $mouth_gap - [[$inst getMaster] getHeight]}]
        incr returned
    }
}
puts "global_place: $returned cells returned to their side of the band"
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_WORK)/3_1_global.odb
