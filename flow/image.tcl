read_db $::env(IMAGE_ODB)

# the window has no size in batch mode, so the die is given as the area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Instances/*" visible true
if {[info exists ::env(IMAGE_ROUTED)]} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}
# IMAGE_HIGHLIGHT: a glob of instance names drawn in the first highlight colour, for example the spare cells
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $::env(IMAGE_HIGHLIGHT) [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
            incr count
        }
    }
    if {$count == 0} {
        puts stderr "image: no instance matches $::env(IMAGE_HIGHLIGHT)"
        exit 1
    }
    puts "image: $count instances highlighted"
}
save_image -area $area -width 800 [file normalize $::env(IMAGE_PNG)]
