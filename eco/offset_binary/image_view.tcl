gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_AREA)]} {
    gui::set_display_controls "Layers/TopMetal*" visible true
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/Metal1" visible false
}

# new cells
if {[info exists ::env(IMAGE_MARK)]} {
    foreach pattern $::env(IMAGE_MARK) {
        select -type Inst -name $pattern -highlight 0
    }
}

set block [ord::get_db_block]
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} else {
    set resolution [expr {[[$block getDieArea] dx] / 900.0 / [$block getDbUnitsPerMicron]}]
    save_image -resolution $resolution $::env(IMAGE_FILE)
}
