# The die with the spare cells marked: SPARES_DB names the database and
# SPARES_IMAGE the picture. Cells are drawn as the placement density, macros
# and pads as they are, and every spare_* cell is highlighted; a ruler box
# round each cluster makes it visible at 5 um a pixel.
read_db $::env(SPARES_DB)
gui::show "source flow/scripts/image_view.tcl" false
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
select -type Inst -name spare_* -highlight 0
# a box of 60 um round each cluster
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]] -> cluster]} continue
    lassign [$inst getLocation] x y
    lappend xs($cluster) $x
    lappend ys($cluster) $y
}
set half [expr {30 * $dbu}]
foreach cluster [lsort [array names xs]] {
    set x [expr {[::tcl::mathop::+ {*}$xs($cluster)] / [llength $xs($cluster)]}]
    set y [expr {[::tcl::mathop::+ {*}$ys($cluster)] / [llength $ys($cluster)]}]
    set x0 [expr {($x - $half) / double($dbu)}]
    set y0 [expr {($y - $half) / double($dbu)}]
    set x1 [expr {($x + $half) / double($dbu)}]
    set y1 [expr {($y + $half) / double($dbu)}]
    gui::add_ruler $x0 $y0 $x1 $y0 "" "" 0
    gui::add_ruler $x1 $y0 $x1 $y1 "" "" 0
    gui::add_ruler $x1 $y1 $x0 $y1 "" "" 0
    gui::add_ruler $x0 $y1 $x0 $y0 "" "" 0
}
set resolution [expr {[[$block getDieArea] dx] / 600.0 / $dbu}]
save_image -resolution $resolution $::env(SPARES_IMAGE)
