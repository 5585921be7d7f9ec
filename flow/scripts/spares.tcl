# Spare cells for metal-only fixes
# Sourced by place.tcl after global placement, before electrical repair and
# detailed placement, so that repair, legalization, the clock tree and the
# reset buffering are built with the spares in place.
#
# The design has about one spare cell in every hundred logic cells, in
# clusters of fourteen: two NAND2, two NOR2, two inverters, an XOR2, a MUX2,
# an AOI21, an OAI21, two buffers and two scan flops with reset, each in the
# drive strength that the design uses most. One cluster sits where each unit
# of control logic lies (the median of its registers after global
# placement); the rest are spread over the standard-cell area, each at the
# point farthest from every cluster placed before it. No cluster lies in the
# DAC stage's keep-out or a macro's halo.
#
# Gate inputs and the flops' D, SCD and SCE are tied low through tie cells,
# at most eight inputs on each; gate outputs stay open. Each spare flop is
# clocked from the group clock gate of the nearest functional register
# behind a group gate, and takes that register's reset, so the tree builder
# puts it on a leaf of its area's group and the reset buffering counts it.
# Every spare cell is named spare_*. Gates and tie cells are dont_touch; the
# flops are left free, since a dont_touch sink stops the tree builder, and
# they have no timed path for repair to act on. lock_spares sets them all
# LOCKED once detailed placement has legalized them.

namespace eval spares {
    variable ratio 0.01
    variable ties_per_cell 8
    # control logic: one cluster at the median of each unit's registers
    variable control {
        spi_regs     {^u_core/u_spi_regs/}
        frame_tmr    {^u_core/u_frame_tmr/}
        mlc_enc      {^u_core/u_mlc_enc/(state|enc_state|phase|bit_index|cell_slot|cell_half|level|ctx_(state|phase|busy|done))[\\$]}
        cell_ilv     {^u_core/u_cell_ilv/(gen_(count|x|span|done|ok)|wr_(count|addr|field|last)|writing|clearing|clear_addr|cur_slot|fifo_(head|tail|count))[\\$]}
        frame_bld    {^u_core/u_frame_bld/(run|setup|setup_count|ready_wait|k|kmin_q|kmax_q|mux_cell|msc_rd_index|sdc_index|sf_rd_index|fac_index|ld_wr_bin|ld_done)[\\$]}
        ifft         {^u_core/u_ifft/u_engine/(seq_[a-z_]+|pass|busy|done|reading|block_base|jj|offset|word|last_pass)[\\$]}
        mbist        {^u_core/u_mbist/}
        jtag_tap     {^u_core/u_jtag_tap/}
    }
    # the cluster's gates by function, and how many of each
    variable gates {nand2 2 nor2 2 inv 2 xor2 1 mux2 1 a21oi 1 o21ai 1 buf 2}
    variable flops 2
    # keep-outs, um: round the DAC stage and round each macro beyond its halo
    variable dac_margin 60.0
    variable macro_margin 15.0
    variable edge_margin 30.0
    # candidate points for the spread clusters, um, and the least count of
    # logic cells within the radius for a point to lie in the cell area
    variable grid_step 40.0
    variable density_radius 40.0
    variable density_min 20
    # a unit reset has at least this many loads before repair buffers it
    variable reset_loads_min 16
}

proc spares::um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spares::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spares::is_logic {master} {
    set name [$master getName]
    if {![string match sg13g2_* $name] || [$master isPad] || [$master isBlock]} {
        return 0
    }
    expr {![regexp {^sg13g2_(fill|decap|tie|antenna|IOPad|Corner|Filler)} $name]}
}

# the drive strength of a family that the design uses most (the smaller on a tie)
proc spares::common_size {family counts} {
    set best ""
    set best_count 0
    set sizes {}
    dict for {key count} $counts {
        if {[regexp "^${family},(\\d+)\$" $key -> size]} {
            lappend sizes [list $size $count]
        }
    }
    foreach item [lsort -integer -index 0 $sizes] {
        lassign $item size count
        if {$count > $best_count} {
            set best $size
            set best_count $count
        }
    }
    # Buffers come only with repair, after this step; they take size 1,
    # which release 1.0's final database uses for 4,815 of its 6,345
    # buffers.
    if {$best eq ""} {
        if {[[ord::get_db] findMaster sg13g2_${family}_1] eq "NULL"} {
            error "spares: the design has no sg13g2_${family}_* cell"
        }
        puts "spares: no sg13g2_${family}_* cell before repair, size 1"
        set best 1
    }
    return sg13g2_${family}_$best
}

# the group clock gate behind a register, through buffers and inverters only:
# registers behind the test clock muxes and on ungated clocks give ""
proc spares::group_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            return ""
        }
        set master [[$source getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            return $source
        }
        if {![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $master]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

proc spares::insert {} {
    variable ratio
    variable ties_per_cell
    variable control
    variable gates
    variable flops
    variable dac_margin
    variable macro_margin
    variable edge_margin
    variable grid_step
    variable density_radius
    variable density_min
    variable reset_loads_min

    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # logic cells, their families' sizes, registers and keep-outs
    set logic {}
    set counts {}
    set registers {}
    set keepouts {}
    set dac_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set halo [expr {int(($::env(MACRO_HALO) + $macro_margin) * $dbu)}]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] macro]
            continue
        }
        if {![is_logic $master]} continue
        lappend logic $inst
        if {[regexp {^sg13g2_([a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
            dict incr counts $family,$size
        }
        # the DAC stage is the only logic placed FIRM before global placement
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend dac_cells $inst
        }
        if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
        }
    }
    if {[llength $dac_cells] == 0} {
        error "spares: no DAC stage cells (FIRM) found"
    }
    set xs {}
    set ys {}
    foreach inst $dac_cells {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set margin [expr {int($dac_margin * $dbu)}]
    lappend keepouts [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}] dac]

    set cluster_cells [expr {$flops}]
    foreach {family count} $gates {
        incr cluster_cells $count
    }
    set count [expr {max([llength $control] / 2, int(round($ratio * [llength $logic] / double($cluster_cells))))}]
    puts [format "spares: %d logic cells, %d clusters of %d cells" [llength $logic] $count $cluster_cells]

    # masters
    set masters {}
    foreach {family n} $gates {
        dict set masters $family [common_size $family $counts]
    }
    set flop_master $::env(SCAN_FLOP)
    set tie_master sg13g2_tielo
    foreach name [concat [dict values $masters] $flop_master $tie_master] {
        if {[$db findMaster $name] eq "NULL"} {
            error "spares: no master $name"
        }
    }
    puts "spares: cells [join [dict values $masters] {, }], $flop_master, ties $tie_master"

    # functional registers behind a group gate, with their reset, as the
    # sources of the spare flops' clock and reset
    set anchors {}
    foreach inst $registers {
        if {[$inst findITerm RESET_B] eq "NULL" || [[$inst findITerm RESET_B] getNet] eq "NULL"} continue
        set gate [group_gate $inst]
        if {$gate eq ""} continue
        set reset [[$inst findITerm RESET_B] getNet]
        # a unit reset, not a tie or a local one
        set loads 0
        foreach iterm [$reset getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads < $reset_loads_min} continue
        lappend anchors [concat [centre $inst] [list $inst $gate $reset]]
    }
    if {[llength $anchors] == 0} {
        error "spares: no register behind a group clock gate"
    }

    proc ::spares::free {x y keepouts core edge} {
        if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge
                || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
            return 0
        }
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 0
            }
        }
        return 1
    }
    set edge [expr {int($edge_margin * $dbu)}]

    # clusters at the control logic
    set points {}
    foreach {unit pattern} $control {
        set cx {}
        set cy {}
        foreach inst $registers {
            if {[regexp $pattern [$inst getName]]} {
                lassign [centre $inst] x y
                lappend cx $x
                lappend cy $y
            }
        }
        if {[llength $cx] == 0} {
            error "spares: no register of $unit matches $pattern"
        }
        set x [lindex [lsort -integer $cx] [expr {[llength $cx] / 2}]]
        set y [lindex [lsort -integer $cy] [expr {[llength $cy] / 2}]]
        if {![free $x $y $keepouts $core $edge]} {
            # the nearest free point on a 10 um spiral
            set found 0
            for {set r 1} {$r <= 40 && !$found} {incr r} {
                foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
                    set px [expr {$x + $dx * $r * 10 * $dbu}]
                    set py [expr {$y + $dy * $r * 10 * $dbu}]
                    if {[free $px $py $keepouts $core $edge]} {
                        set x $px
                        set y $py
                        set found 1
                        break
                    }
                }
            }
            if {!$found} {
                error "spares: no free point near the $unit registers"
            }
        }
        lappend points [list $x $y $unit [llength $cx]]
        puts [format "spares: cluster at %s (median of %d registers) %.1f %.1f" $unit [llength $cx] \
            [um $x] [um $y]]
    }

    # the cell area: grid points with enough logic cells round them
    set step [expr {int($grid_step * $dbu)}]
    set radius [expr {int($density_radius * $dbu)}]
    set nx [expr {([$core xMax] - [$core xMin]) / $step + 1}]
    set ny [expr {([$core yMax] - [$core yMin]) / $step + 1}]
    array set bins {}
    foreach inst $logic {
        lassign [centre $inst] x y
        set key [expr {($x - [$core xMin]) / $step}],[expr {($y - [$core yMin]) / $step}]
        lappend bins($key) [list $x $y]
    }
    set candidates {}
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            set x [expr {[$core xMin] + $i * $step + $step / 2}]
            set y [expr {[$core yMin] + $j * $step + $step / 2}]
            if {![free $x $y $keepouts $core $edge]} continue
            set near 0
            for {set di -1} {$di <= 1} {incr di} {
                for {set dj -1} {$dj <= 1} {incr dj} {
                    set key [expr {$i + $di}],[expr {$j + $dj}]
                    if {![info exists bins($key)]} continue
                    foreach point $bins($key) {
                        if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} {
                            incr near
                        }
                    }
                }
            }
            if {$near >= $density_min} {
                lappend candidates [list $x $y]
            }
        }
    }
    puts "spares: [llength $candidates] grid points of [expr {$nx * $ny}] lie in the cell area"

    # the rest, each at the candidate farthest from every cluster so far
    set distance {}
    foreach candidate $candidates {
        set best ""
        foreach point $points {
            set d [expr {abs([lindex $candidate 0] - [lindex $point 0]) + abs([lindex $candidate 1] - [lindex $point 1])}]
            if {$best eq "" || $d < $best} {
                set best $d
            }
        }
        lappend distance $best
    }
    while {[llength $points] < $count} {
        set pick -1
        set far -1
        for {set k 0} {$k < [llength $candidates]} {incr k} {
            if {[lindex $distance $k] > $far} {
                set far [lindex $distance $k]
                set pick $k
            }
        }
        if {$pick < 0} {
            error "spares: no grid point left for cluster [llength $points]"
        }
        lassign [lindex $candidates $pick] x y
        lappend points [list $x $y spread 0]
        for {set k 0} {$k < [llength $candidates]} {incr k} {
            set candidate [lindex $candidates $k]
            set d [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
            if {$d < [lindex $distance $k]} {
                lset distance $k $d
            }
        }
    }

    # the cells of each cluster, in two rows about its point
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set created 0
    set untouchable {}
    set file [open $::env(FLOW_DIR)/spares.txt w]
    puts $file "# generated by flow/scripts/spares.tcl after global placement"
    puts $file "# cluster x_um y_um place group_gate reset_net"
    set index 0
    foreach point $points {
        lassign $point x y place
        set prefix [format spare_%02d $index]
        # nearest functional register behind a group gate
        set best ""
        foreach anchor $anchors {
            set d [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d [lindex $anchor 3] [lindex $anchor 4]]
            }
        }
        lassign $best d gate reset
        set clock [[$gate findITerm GCLK] getNet]
        puts $file [format "%s %.2f %.2f %s %s %s" $prefix [um $x] [um $y] $place [$gate getName] [$reset getName]]

        set cells {}
        foreach {family n} $gates {
            for {set k 0} {$k < $n} {incr k} {
                lappend cells [list ${prefix}_${family}_$k [dict get $masters $family] gate]
            }
        }
        for {set k 0} {$k < $flops} {incr k} {
            lappend cells [list ${prefix}_dff_$k $flop_master flop]
        }
        # inputs to tie
        set tied {}
        set insts {}
        foreach cell $cells {
            lassign $cell name master_name kind
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            lappend insts $inst
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $clock
                [$inst findITerm RESET_B] connect $reset
                foreach pin {D SCD SCE} {
                    lappend tied [$inst findITerm $pin]
                }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                        lappend tied $iterm
                    }
                }
            }
        }
        set ties [expr {([llength $tied] + $ties_per_cell - 1) / $ties_per_cell}]
        for {set t 0} {$t < $ties} {incr t} {
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tielo_$t]
            set net [odb::dbNet_create $block ${prefix}_tielo_$t]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $tied [expr {$t * $ties_per_cell}] [expr {($t + 1) * $ties_per_cell - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend insts $tie
        }
        # two rows about the point; detailed placement makes them legal
        set widths [lmap inst $insts {[$inst getMaster] getWidth}]
        set half [expr {[::tcl::mathop::+ {*}$widths] / 2}]
        set cx [expr {$x - $half / 2}]
        set cy $y
        set run 0
        foreach inst $insts width $widths {
            if {$run >= $half && $cy == $y} {
                set cy [expr {$y - $row_height}]
                set cx [expr {$x - $half / 2}]
            }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            if {![string match *_dff_* [$inst getName]]} {
                lappend untouchable $inst
            }
            set cx [expr {$cx + $width}]
            incr run $width
            incr created
        }
        incr index
    }
    close $file

    # supply pins first: global_connect leaves dont_touch cells alone
    global_connect
    foreach inst $untouchable {
        $inst setDoNotTouch 1
    }
    puts "spares: $created cells in [llength $points] clusters"
}

# after detailed placement: every spare fixed where it stands
proc spares::lock {} {
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "spares: $locked cells locked"
}
