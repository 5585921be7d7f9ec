# uses the procedures of macro_diodes.tcl

# Antenna diodes at a margin
# check_antennas counts the gate areas of the cells' LEF, and the kit's
# deck counts the gates drawn in the GDS; on the final layout of commit
# fe404e0's flow the deck read three nets at 200.1 to 200.8 where
# check_antennas had read 198.4 to 199.9 against the limit of 200, and
# repair_antennas on a routed database repairs only what check_antennas
# reads over the limit, whatever its margin. After each detailed route the
# gate pins whose cumulative ratio check_antennas reads within margin
# percent of the limit on some layer therefore get a diode beside them, as
# the blocks' pins do, and their nets are routed again.

# the gate pins within margin percent of a cumulative limit, from the
# verbose report of check_antennas, as {net pin ratio limit layer}
proc antenna_margin_pins {margin report} {
    check_antennas -verbose -report_file $report
    set file [open $report]
    set found {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    set lines 0
    while {[gets $file line] >= 0} {
        incr lines
        set line [string trim $line]
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^Pin: +(\S+)} $line -> pin]} {
        } elseif {[regexp {^Layer: (\S+)} $line -> layer]} {
            set ratio ""
        } elseif {[regexp {^Cumulative area ratio: +([-0-9.]+)$} $line -> ratio]} {
        } elseif {[regexp {^Required ratio: +([-0-9.]+) \(Cumulative area\)$} $line -> limit]} {
            if {$ratio eq "" || $pin eq ""} {
                close $file
                error "antenna report $report line $lines: a limit without a ratio or pin"
            }
            if {$limit > 0 && $ratio > (1.0 - $margin / 100.0) * $limit} {
                lappend found [list $net $pin $ratio $limit $layer]
            }
            set ratio ""
        }
    }
    close $file
    if {$lines == 0} {
        error "antenna report $report is empty"
    }
    return $found
}

# Puts a diode beside every gate pin within margin percent of a limit that
# has none within diode_reach um, legalises the new diodes alone, routes
# their nets again globally, and returns how many it added. The caller runs
# the detailed route. The session must hold a global route.
proc add_margin_diodes {margin report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master]
    set width [$master getWidth]
    set rows [diode_rows]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
    set targets {}
    foreach entry [antenna_margin_pins $margin $report] {
        lassign $entry net_name pin_name ratio limit layer
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "antenna report names net $net_name, which the database lacks"
        }
        set pin NULL
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin_name} {
                set pin $iterm
            }
        }
        if {$pin eq "NULL"} {
            error "antenna report names pin $pin_name on net $net_name, which the database lacks"
        }
        puts [format "antenna margin: %s net %s %.2f of %.0f on %s" $pin_name $net_name $ratio $limit $layer]
        if {[lsearch -exact $targets $pin] < 0} {
            lappend targets $pin
        }
    }
    file delete $report
    if {[llength $targets] == 0} {
        puts "antenna margin: no pin within $margin% of a limit"
        return 0
    }

    global_route -start_incremental
    remove_fillers
    set index 0
    set new {}
    set nets {}
    foreach pin $targets {
        set net [$pin getNet]
        lassign [pin_xy $pin] x y
        if {[diode_near $net $x $y $::diode_reach]} continue
        while {[$block findInst "margin_diode_$index"] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master "margin_diode_$index"]
        lassign [diode_spot $rows $x $y $width] spot_x spot_y
        set spot_x [expr {$row_x + (($spot_x - $row_x) / $site) * $site}]
        $diode setLocation $spot_x $spot_y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend new $diode
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }

    # only the new diodes move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "antenna margin: [llength $new] diodes added on [llength $nets] nets"
    return [llength $new]
}

# the pins within margin percent of a limit, written to a report; returns
# their number
proc check_antenna_margin {margin file_name} {
    set pins [antenna_margin_pins $margin $file_name.full]
    file delete $file_name.full
    set file [open $file_name w]
    foreach entry $pins {
        lassign $entry net pin ratio limit layer
        puts $file [format "%s net %s %.2f of %.0f on %s" $pin $net $ratio $limit $layer]
    }
    puts $file "pins within $margin% of a cumulative antenna limit: [llength $pins]"
    close $file
    puts "antenna margin: [llength $pins] pins within $margin% of a cumulative limit"
    return [llength $pins]
}
