gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true
if {[info exists ::env(IMAGE_AREA)]} {
    gui::set_display_controls "Layers/TopMetal*" visible true
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/Metal1" visible false
}

# new cells, one name a line in IMAGE_MARK, highlighted and crossed so
# that they show at the scale of the die
if {[info exists ::env(IMAGE_MARK)]} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set arm [expr {[info exists ::env(IMAGE_AREA)] ? 3 : 25}]
    set file [open $::env(IMAGE_MARK)]
    foreach line [split [read -nonewline $file] \n] {
        set inst [[ord::get_db_block] findInst [lindex $line 0]]
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        gui::add_ruler [expr {$x - $arm}] $y [expr {$x + $arm}] $y
        gui::add_ruler $x [expr {$y - $arm}] $x [expr {$y + $arm}]
    }
    close $file
}

set block [ord::get_db_block]
if {[info exists ::env(IMAGE_AREA)]} {
    save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} else {
    set resolution [expr {[[$block getDieArea] dx] / 900.0 / [$block getDbUnitsPerMicron]}]
    save_image -resolution $resolution $::env(IMAGE_FILE)
}
