source [file dirname [info script]]/open.tcl
open_design $::env(MEASURE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer Metal5] getNumber]

# routing and cut layers from Metal1 up
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] >= [[$tech findLayer Metal1] getNumber] && [$layer getType] in {ROUTING CUT}} {
        lappend layers [$layer getName]
        set shapes([$layer getName]) 0
        set length([$layer getName]) 0
        set patches([$layer getName]) 0
    }
}

proc cut_layer {via} {
    if {![info exists ::cut_of([$via getName])]} {
        set ::cut_of([$via getName]) ""
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                set ::cut_of([$via getName]) [[$box getTechLayer] getName]
            }
        }
    }
    return $::cut_of([$via getName])
}

proc count_shape {layer run} {
    incr ::shapes($layer)
    incr ::length($layer) $run
}

# Signal and clock routing, segment by segment. A via sits on the last point
# of its path, so the next point on the new layer continues from there.
set nets 0
set unread 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr nets
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last ""
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last ""
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [$decoder getLayer]
                if {$layer eq "NULL"} {
                    incr unread
                } elseif {$last ne ""} {
                    set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    count_shape [$layer getName] $run
                }
                set last $point
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set cut [cut_layer $via]
                if {$cut eq ""} {
                    incr unread
                } else {
                    count_shape $cut 0
                }
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                set layer [$decoder getLayer]
                if {$layer eq "NULL"} {
                    incr unread
                } else {
                    incr patches([$layer getName])
                }
            }
        }
    }

    # special wiring of a signal net counts as routing too
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                count_shape [cut_layer $via] 0
            } else {
                count_shape [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
            }
        }
    }
}

if {$nets == 0} {
    cannot_measure signal_wires_above_metal5 "no routed signal nets in $::env(MEASURE_DB)"
    finish
}
if {$unread > 0} {
    cannot_measure signal_wires_above_metal5 "$unread wire shapes without a layer"
    finish
}

puts "  $nets routed signal and clock nets"
set high_wires 0
set high_vias 0
foreach name $layers {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "CUT"} {
        puts [format "  %-10s %8d vias" $name $shapes($name)]
    } else {
        puts [format "  %-10s %8d wires %12.1f um %8d patches" $name $shapes($name) \
            [expr {double($length($name)) / $dbu}] $patches($name)]
    }
    if {[$layer getNumber] > $top_level} {
        if {[$layer getType] eq "CUT"} {
            incr high_vias $shapes($name)
        } else {
            incr high_wires [expr {$shapes($name) + $patches($name)}]
        }
    }
}

# The chip's signal ports are the bond pads on TopMetal2, so a port pin above
# Metal5 passes only where a bond pad lies under it.
set bond_pads {}
foreach inst [$block getInsts] {
    if {[string match bondpad_* [[$inst getMaster] getName]]} {
        lappend bond_pads [$inst getBBox]
    }
}
set pad_pins 0
set stray_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getNumber] <= $top_level} {
                continue
            }
            set covered 0
            foreach pad $bond_pads {
                if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin] &&
                    [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                incr pad_pins
            } else {
                incr stray_pins
                puts "  port [$bterm getName] on [[$box getTechLayer] getName] has no bond pad under it"
            }
        }
    }
}
puts "  $pad_pins signal port pins above Metal5 lie on bond pads"

report_figure signal_wires_above_metal5 $high_wires 0 [expr {$high_wires ? "FAIL" : "PASS"}]
report_figure signal_vias_above_metal5 $high_vias 0 [expr {$high_vias ? "FAIL" : "PASS"}]
report_figure signal_ports_off_bond_pads $stray_pins 0 [expr {$stray_pins ? "FAIL" : "PASS"}]
finish
