# Fitness trial of the spare cells, not part of a release: on a copy of the
# final database, one spare NAND2 and one spare flop of the cluster by the
# SPI registers are joined to nets beside the cluster in metal only. The
# NAND2 takes two signal nets that cells within reach of it drive, its
# output goes to the flop's D, and the flop's Q stays open, so the chip's
# function is unchanged. Only the touched nets are routed again; no cell is
# added, moved or resized. TRIAL_DIR receives final.odb and final.def.
set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(TRIAL_DIR)
file mkdir $out/reports

set gate [$block findInst spare_00_nand2_0]
set flop [$block findInst spare_00_dff_0]
if {$gate eq "NULL" || $flop eq "NULL"} {
    error "trial: spare_00_nand2_0 or spare_00_dff_0 is missing"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the two nearest signal nets driven by a logic cell outside the spares,
# off the clock, reset and scan-enable trees
lassign [centre $gate] gx gy
set choices {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![string match sg13g2_* [[$inst getMaster] getName]]} continue
    if {[regexp {^sg13g2_(fill|tie|antenna|decap|.*df|.*gcp|.*dll)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[regexp {rst|clk|scan_en|clock} [$net getName]]} continue
        lassign [centre $inst] x y
        lappend choices [list [expr {abs($x - $gx) + abs($y - $gy)}] $net $name]
    }
}
set choices [lsort -integer -index 0 $choices]
if {[llength $choices] < 2} {
    error "trial: no signal nets near the cluster"
}
lassign [lindex $choices 0] d0 net_a driver_a
lassign [lindex $choices 1] d1 net_b driver_b
puts [format "trial: A from %s (%s, %.1f um away), B from %s (%s, %.1f um away)" \
    [$net_a getName] $driver_a [expr {$d0 / double($dbu)}] [$net_b getName] $driver_b [expr {$d1 / double($dbu)}]]

# the connections; every net whose pins change loses its wires
set touched {}
$gate setDoNotTouch 0
foreach {pin net} [list A $net_a B $net_b] {
    set iterm [$gate findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend touched $tie $net
}
set new [odb::dbNet_create $block spare_trial_d]
[$gate findITerm Y] connect $new
set d [$flop findITerm D]
set tie [$d getNet]
$tie setDoNotTouch 0
$d disconnect
$d connect $new
lappend touched $tie $new
set routed 0
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
    puts "trial: net [$net getName] routed again"
}
puts "trial: $routed nets to route, no cell added, moved or resized"

global_route -congestion_report_file $out/reports/trial_congestion.rpt -allow_congestion
detailed_route -output_drc $out/reports/trial_drc.rpt -verbose 1
check_antennas -report_file $out/reports/trial_antennas.rpt
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
