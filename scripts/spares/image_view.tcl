# The view that scripts/spares/image.tcl draws, run inside the GUI.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} else {
    gui::set_display_controls "Layers/TopMetal*" visible false
    gui::set_display_controls "Layers/Metal1" visible false
    # Metal4 is drawn in the highlight's colour, so it is left out
    gui::set_display_controls "Layers/Metal4" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
        gui::highlight_inst [$inst getName] 1
        set clusters($cluster) 1
        incr count
    }
    puts "image: $count spare cells in [array size clusters] clusters marked"
    set resolution [expr {[[$block getDieArea] dx] / 900.0 / $dbu}]
    save_image -resolution $resolution $::env(IMAGE_FILE)
}
