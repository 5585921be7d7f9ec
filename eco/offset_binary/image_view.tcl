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

# new cells, one name a line in IMAGE_MARK
if {[info exists ::env(IMAGE_MARK)]} {
    set file [open $::env(IMAGE_MARK)]
    foreach line [split [read -nonewline $file] \n] {
        set name [lindex $line 0]
        select -type Inst -name "^[regsub -all {[][$.*+?()\\^|{}]} $name {\\&}]\$" -highlight 0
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
