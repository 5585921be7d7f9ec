# Antenna diodes at the SRAMs and pads
# The abstracts of the SRAMs and pads hold gates and metal of their own that
# check_antennas does not count: a pad's view has no antenna values, and an
# SRAM's own wire behind an input takes up to 41% of the limit. A net that
# crosses such a block's edge can therefore break the antenna rule in the
# GDS while check_antennas passes. Every signal input of an SRAM or pad gets
# an sg13g2_antennanp beside it, and every gate that an SRAM or pad output
# drives gets one beside it too, so that each fragment of the net that ends
# at such a gate is joined to a diode on Metal1. A pad's external pin is not
# a net of the core and gets none.
#
# The procedures are sourced by the stages from global routing on. Each
# stage that adds or moves cells calls add_macro_diodes ahead of its own
# legalisation, since a hold or slew buffer put in front of a block's pin
# takes the pin onto a new net without the diode; then the pin gets a new
# one. A target's anchor is the gate's pin, or for a block's pin the nearest
# spot in a row, since the rows stop 20 um off the SRAMs and further off the
# pads. A new diode goes to the anchor unless one on the same net lies within
# diode_reach um of it; after legalisation each must lie within
# diode_check_reach um.

set ::diode_master sg13g2_antennanp
set ::diode_reach 20.0
set ::diode_check_reach 40.0

proc block_inst {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isPad]}]
}

proc is_diode {inst} {
    return [string equal [[$inst getMaster] getName] $::diode_master]
}

# centre of an instance's pin, from its shapes where it has any
proc pin_xy {iterm} {
    set box [$iterm getBBox]
    if {[$box xMax] > [$box xMin] || [$box yMax] > [$box yMin]} {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# signal pins that need a diode beside them: the inputs of the blocks and the
# gates that the blocks' outputs drive
proc diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        if {![block_inst $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getBTerms]] > 0} continue
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {[$load isInputSignal] && ![is_diode $load_inst] && ![block_inst $load_inst]} {
                        lappend targets $load
                    }
                }
            }
        }
    }
    return $targets
}

# the diodes on a net, as {x y} of their pins
proc net_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            lappend diodes [pin_xy $iterm]
        }
    }
    return $diodes
}

proc diode_near {net x y reach_um} {
    set reach [expr {$reach_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach xy [net_diodes $net] {
        lassign $xy dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# the row segments, and the hard blockages, for the placement of new diodes
proc diode_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    return $rows
}

# nearest spot in a row segment to x y, for a cell of the given width; the
# row segments already stop short of the macros' halos
proc diode_spot {rows x y width} {
    set best ""
    foreach row $rows {
        lassign $row x0 x1 y0 y1
        if {$x1 - $x0 < $width} continue
        set spot_x [expr {min(max($x, $x0), $x1 - $width)}]
        set distance [expr {abs($spot_x - $x) + abs($y0 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spot_x $y0]
        }
    }
    return [lrange $best 1 2]
}

# where a target's diode belongs
proc target_anchor {rows target width} {
    lassign [pin_xy $target] x y
    if {[block_inst [$target getInst]]} {
        return [diode_spot $rows $x $y $width]
    }
    return [list $x $y]
}

# Puts a diode beside every target that has none within reach um of its
# anchor, and returns how many it added. The first call takes the close
# reach; later calls take the check's, so that a diode that legalisation
# moved a little is not doubled. The caller legalises the new diodes and
# connects their supplies.
proc add_macro_diodes {{reach ""}} {
    if {$reach eq ""} {
        set reach $::diode_reach
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_master]
    if {$master eq "NULL"} {
        error "no master $::diode_master"
    }
    set width [$master getWidth]
    set rows [diode_rows]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set index 0
    set added 0
    foreach target [diode_targets] {
        set net [$target getNet]
        lassign [target_anchor $rows $target $width] x y
        if {[diode_near $net $x $y $reach]} continue
        while {[$block findInst "macro_diode_$index"] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master "macro_diode_$index"]
        lassign [diode_spot $rows $x $y $width] spot_x spot_y
        set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
        set spot_x [expr {$row_x + (($spot_x - $row_x) / $site) * $site}]
        $diode setLocation $spot_x $spot_y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    puts "macro diodes: $added added"
    return $added
}

# Targets without a diode within reach after legalisation, written to a
# report; returns their number.
proc check_macro_diodes {file_name} {
    set file [open $file_name w]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[[ord::get_db] findMaster $::diode_master] getWidth]
    set rows [diode_rows]
    set targets [diode_targets]
    set missing 0
    set farthest 0.0
    foreach target $targets {
        set net [$target getNet]
        lassign [target_anchor $rows $target $width] x y
        set nearest ""
        foreach xy [net_diodes $net] {
            lassign $xy dx dy
            set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set name "[[$target getInst] getName]/[[$target getMTerm] getName]"
        if {$nearest eq "" || $nearest > $::diode_check_reach} {
            puts $file "missing $name net [$net getName] nearest [expr {$nearest eq "" ? "none" : [format %.1f $nearest]}]"
            incr missing
        } else {
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    puts $file "targets [llength $targets] missing $missing farthest [format %.1f $farthest] um"
    close $file
    puts "macro diodes: [llength $targets] pins, $missing without a diode within $::diode_check_reach um, farthest [format %.1f $farthest] um"
    return $missing
}
