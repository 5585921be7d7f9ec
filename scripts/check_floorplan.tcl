# openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
# CHECK_DB names the database (default build/flow/place.odb), CHECK_CASE a
# script that edits it first, CHECK_UNSTITCHED=1 accepts a design whose scan
# chains are not stitched yet.

proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

read_db [env_or CHECK_DB build/flow/place.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[env_or CHECK_CASE ""] ne ""} {
    source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# instances by kind
set macros {}
set pads {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "PAD_INPUT" || [$master getType] eq "PAD_OUTPUT"
            || [$master getType] eq "PAD_POWER"} {
        lappend pads $inst
    } elseif {[string match CORE* [$master getType]] && ![string match *fill* [$master getName]]
            && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# utilization
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= 50.0 && $utilization <= 56.0}] \
    [format "%.1f%% of %.3f mm2 (cells %.3f mm2, macros %.3f mm2), target 53%% +-3" \
        $utilization [expr {$core_area / 1e6}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

# macro rows
proc macro_named {name} {
    foreach inst $::macros {
        if {[string match "*$name/*" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
set rows {
    north R0 {u_fifo_mem u_ci_mem0 u_ci_mem1}
    middle MX {u_enc_mem0 u_enc_mem1}
    south MX {u_fft_mem0 u_fft_mem1 u_fft_mem2}
}
set row_bottoms {}
foreach {row orient names} $rows {
    set previous ""
    set bottom 1e9
    foreach name $names {
        set inst [macro_named $name]
        if {$inst eq ""} {
            verdict macros 0 "$name is missing"
            continue
        }
        verdict orientation [expr {[$inst getOrient] eq $orient}] "$name [$inst getOrient], $row row wants $orient"
        set box [box_um [$inst getBBox]]
        set bottom [expr {min($bottom, [lindex $box 1])}]
        if {$previous ne ""} {
            set gap [expr {[lindex $box 0] - [lindex $previous 2]}]
            verdict channel [expr {$gap >= 40.0}] [format "%s %.1f um west of it, 40 um at least" $name $gap]
        }
        set previous $box
    }
    lappend row_bottoms $bottom
}
verdict row_order [expr {[lsort -real -decreasing $row_bottoms] eq $row_bottoms}] \
    "rows from north to south at y = $row_bottoms"
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros, 8 planned"

# inside the core, apart, pin faces open
foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    verdict in_core $inside "$name at [format {%.2f %.2f %.2f %.2f} {*}$box]"
    # R0 puts the pins on the south edge, MX on the north edge
    if {[$inst getOrient] eq "R0"} {
        set face [list $x0 [expr {$y0 - 140.0}] $x1 $y0]
    } else {
        set face [list $x0 $y1 $x1 [expr {$y1 + 140.0}]]
    }
    set open [expr {[lindex $face 1] >= $core_y0 && [lindex $face 3] <= $core_y1}]
    foreach other $macros {
        if {$other ne $inst && [overlaps $face [box_um [$other getBBox]]]} {
            set open 0
        }
        if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
            verdict overlap 0 "$name overlaps [$other getName]"
        }
    }
    verdict pin_face $open "$name pins face 140 um of open core"
}

# halos
set halo [dict get $settings MACRO_HALO]
set halo_boxes {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set wanted [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        if {$bx0 <= [lindex $wanted 0] + 0.01 && $by0 <= [lindex $wanted 1] + 0.01
                && $bx1 >= [lindex $wanted 2] - 0.01 && $by1 >= [lindex $wanted 3] - 0.01} {
            set covered 1
        }
    }
    verdict halo $covered "[$inst getName] has a $halo um hard blockage"
    lappend halo_boxes [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
        [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach keepout $halo_boxes {
        if {[overlaps $box $keepout]} {
            incr intruders
            break
        }
    }
}
verdict keep_out [expr {$intruders == 0}] "$intruders placed cells inside macro halos"

# rows, and so the Metal1 rails and fillers, stop at the halos
set row_intruders 0
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    foreach keepout $halo_boxes {
        if {[overlaps $box $keepout]} {
            incr row_intruders
            break
        }
    }
}
verdict rows [expr {$row_intruders == 0}] "$row_intruders rows run into macro halos"

# pad sides
lassign $die die_x0 die_y0 die_x1 die_y1
# seal ring offset, bond pad and pad cell
set ring_depth 320.0
proc pad_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $::die_x0 + $::ring_depth} { return west }
    if {$x1 > $::die_x1 - $::ring_depth} { return east }
    if {$y0 < $::die_y0 + $::ring_depth} { return south }
    return north
}
set expected_side {
    strm_* west rst_n north frame_sync north spi_* north jtag_* north irq north
    dac_* east core_clk south test_mode south
}
set side_count {west 0 north 0 east 0 south 0}
set side_pads {west {} north {} east {} south {}}
foreach inst $pads {
    set name [string range [$inst getName] 6 end]
    set side [pad_side $inst]
    dict incr side_count $side
    dict lappend side_pads $side $inst
    if {[regexp {^(io)?v(dd|ss)_([wnes])\d+$} $name -> io supply letter]} {
        set want [dict get {w west n north e east s south} $letter]
    } else {
        set want ""
        foreach {pattern where} $expected_side {
            if {[string match $pattern $name]} {
                set want $where
                break
            }
        }
    }
    verdict pad_side [expr {$side eq $want}] "$name on the $side side, plan: $want"
    if {$side eq "north" && $want eq "north" && ![regexp {^(io)?v} $name]} {
        lassign [box_um [$inst getBBox]] x0
        verdict pad_half [expr {$x0 >= ($die_x0 + $die_x1) / 2.0}] "$name on the east half of the north side"
    }
}
foreach {side count} {west 21 north 16 east 27 south 8} {
    verdict pad_count [expr {[dict get $side_count $side] == $count}] \
        "$side side holds [dict get $side_count $side] pads, plan: $count"
}

# supply pads never abut another pad
foreach side {west north east south} {
    set ordered [lsort -command {apply {{a b} {
        set ba [$a getBBox]
        set bb [$b getBBox]
        expr {([$ba xMin] + [$ba yMin]) - ([$bb xMin] + [$bb yMin])}
    }}} [dict get $side_pads $side]]
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
        set a [box_um [$left getBBox]]
        set b [box_um [$right getBBox]]
        set gap [expr {$side in {west east} ? [lindex $b 1] - [lindex $a 3] : [lindex $b 0] - [lindex $a 2]}]
        set supply [expr {[[$left getMaster] getType] eq "PAD_POWER" || [[$right getMaster] getType] eq "PAD_POWER"}]
        if {$supply} {
            verdict pad_spacing [expr {$gap >= 1.0}] \
                [format "%s to %s %.1f um, a filler between" [$left getName] [$right getName] $gap]
        }
    }
}

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
verdict layers [expr {$top_layer eq "Metal5" && [dict get $settings MIN_ROUTING_LAYER] eq "Metal2"}] \
    "signals route on [dict get $settings MIN_ROUTING_LAYER] to $top_layer, Metal1 inside cells"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above Metal5"

# TopMetal2 spacing
# Lines wider than 5 um need 5 um to any parallel line beside them over 50 um.
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
            lappend shapes [box_um $shape]
        }
    }
}
set tm2_misses 0
foreach a $shapes {
    lassign $a ax0 ay0 ax1 ay1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= 5.0} continue
    foreach b $shapes {
        if {$a eq $b} continue
        lassign $b bx0 by0 bx1 by1
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} {
            incr tm2_misses
        }
    }
}
verdict tm2_spacing [expr {$tm2_misses == 0}] "[llength $shapes] TopMetal2 supply shapes, $tm2_misses pairs under 5 um over 50 um"

# scan chains
# A chain starts at a scan input pad and follows Q to the next SCD pin,
# through buffers, hold delay cells and lockup latches.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
proc next_scan_flop {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getId] in $seen} continue
        lappend seen [$net getId]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] in {A D}
                    && [regexp {^sg13g2_(buf|dlygate|dllrq)} [[$inst getMaster] getName]]} {
                set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Q"}]
                lappend pending [[$inst findITerm $output] getNet]
            }
        }
    }
    return ""
}

set stitched 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findITerm "u_pad_strm_data_$chain/p2c"] getNet]
    set length 0
    set visited {}
    while {$net ne "NULL"} {
        set flop [next_scan_flop $net]
        if {$flop eq "" || [$flop getName] in $visited} break
        lappend visited [$flop getName]
        incr length
        set net [[$flop findITerm Q] getNet]
    }
    lappend lengths $length
    if {$length > 0} {
        incr stitched
    }
}
verdict scan_flops [expr {[llength $scan_flops] > 0}] "[llength $scan_flops] scan flops"
if {$stitched == 0 && [env_or CHECK_UNSTITCHED 0]} {
    puts "note chains          not stitched yet, so count and lengths are not checked"
} else {
    verdict chain_count [expr {$stitched == 8}] "$stitched chains from strm_data\[7:0\], 8 planned"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict chain_length [expr {$longest > 0 && $longest <= 1.05 * $shortest}] \
        "lengths $lengths, within 5% of each other"
}

puts "$failures failed"
exit [expr {$failures > 0}]
