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
save_image -area $area -width 800 [file normalize $::env(IMAGE_PNG)]
