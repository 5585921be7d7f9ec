set ::clock_tree_built 1
source flow/scripts/open.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# Each step runs in a session of its own, since extraction drops the router's
# patches from the database that it runs on.
if {![info exists ::env(ECO_STEP)]} {
    foreach step $::env(ECO_STEPS) {
        set ::env(ECO_STEP) $step
        puts "eco step $step"
        exec openroad -no_splash -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
    }
    exit
}
set step $::env(ECO_STEP)
set prefix eco_ob
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# names as the database keeps them: brackets inside a hierarchical name are escaped
proc db_name {name} {
    if {[string first / $name] < 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list [db_name $name] $name] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the database"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

# instances and their nets
proc write_record {file_name} {
    set file [open $file_name w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $file [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        puts $file [list net [$net getName] [net_pins $net]]
    }
    close $file
}

proc read_record {file_name} {
    set record [dict create]
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        dict set record [lindex $line 0],[lindex $line 1] [lrange $line 2 end]
    }
    close $file
    return $record
}

# cells that are not in the record, or moved or resized since
proc changed_insts {record} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set key inst,[$inst getName]
        if {![dict exists $record $key]
                || [dict get $record $key] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# the keep-out round each DAC register, delay cell and pad driver, in database units
proc keep_out {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {round($::env(ECO_KEEP_OUT_MARGIN) * $units)}]
    set rects {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(ECO_KEEP_OUT_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend rects [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                break
            }
        }
    }
    if {[llength $rects] != $::env(ECO_KEEP_OUT_COUNT)} {
        error "the keep-out patterns match [llength $rects] cells"
    }
    return $rects
}

proc in_keep_out {rects box} {
    foreach rect $rects {
        if {[overlaps $rect $box]} {
            return 1
        }
    }
    return 0
}

# New cells move into legal rows with every other cell locked. The fillers
# are taken out for legalization and put back as they were, but for those
# under a new cell, and the gaps are filled again. The names of the start
# fillers that were removed are added to the file.
proc legalize {insts removed_file} {
    set block [ord::get_db_block]
    set filler_places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::fillers} {
            lappend filler_places [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
            odb::dbInst_destroy $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set boxes [lmap inst $insts {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set covered {}
    set masters [dict create]
    foreach place $filler_places {
        lassign $place name master orient x y
        if {![dict exists $masters $master]} {
            dict set masters $master [[ord::get_db] findMaster $master]
        }
        set cell_master [dict get $masters $master]
        set x1 [expr {$x + [$cell_master getWidth]}]
        set y1 [expr {$y + [$cell_master getHeight]}]
        set hit 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $x && $bx0 < $x1 && $by1 > $y && $by0 < $y1} {
                set hit 1
                break
            }
        }
        if {$hit} {
            lappend covered $name
            continue
        }
        set inst [odb::dbInst_create $block $cell_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    # the placer reads the rows again here, with the fillers back in them
    check_placement -verbose
    filler_placement -prefix ECO_FILLER_ $::fillers
    global_connect
    check_placement -verbose
    set file [open $removed_file a]
    foreach name $covered {
        if {![string match ECO_FILLER_* $name]} {
            puts $file $name
        }
    }
    close $file
    puts "fillers under the new cells removed: [llength $covered]"
}

proc overlaps {rect box} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# the keep-out holds the XOR alone
proc check_keep_out {insts} {
    set keep [keep_out]
    set inside {}
    foreach inst $insts {
        if {[in_keep_out $keep [$inst getBBox]] && ![string match *_dac_xor [$inst getName]]} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} {
        error "cells inside the DAC keep-out: $inside"
    }
}

proc write_list {file_name items} {
    set file [open $file_name w]
    foreach item $items {
        puts $file $item
    }
    close $file
}

source [file join [file dirname [info script]] dac_nets.tcl]

# The wires of the given nets are held through routing: each wire is taken
# off its net and stands as routing obstructions of its own shapes, and the
# net loses its route guides and its pins, so that neither router sees it.
# Marking the nets special instead crashed the detailed router as it wrote
# the pins' access points. The release step, in a session of its own, puts
# the pins and the wires back and removes the obstructions; the nets keep no
# guides.
proc wire_rects {wire} {
    set rects {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bbox [$via getBBox]
                set dx [expr {[$box xMin] - [$bbox xMin]}]
                set dy [expr {[$box yMin] - [$bbox yMin]}]
                foreach vbox [$via getBoxes] {
                    lappend rects [list [$vbox getTechLayer] [expr {[$vbox xMin] + $dx}] [expr {[$vbox yMin] + $dy}] \
                        [expr {[$vbox xMax] + $dx}] [expr {[$vbox yMax] + $dy}]]
                }
            } else {
                lappend rects [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# Returns one line per net: the ids of the net, its wire, its obstructions,
# its instance pins and its ports.
proc hold_wires {block nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "held net [$net getName] has no wire"
        }
        set obstructions {}
        foreach rect [wire_rects $wire] {
            lappend obstructions [[odb::dbObstruction_create $block {*}$rect] getId]
        }
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set line [list [$net getId] [$wire getId] $obstructions \
            [lmap iterm $iterms {$iterm getId}] [lmap bterm $bterms {$bterm getId}]]
        $wire detach
        $net clearGuides
        foreach iterm $iterms {
            $iterm disconnect
        }
        foreach bterm $bterms {
            $bterm disconnect
        }
        lappend held $line
    }
    return $held
}

proc release_wires {block file_name} {
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        lassign $line net_id wire_id obstruction_ids iterm_ids bterm_ids
        foreach id $obstruction_ids {
            odb::dbObstruction_destroy [odb::dbObstruction_getObstruction $block $id]
        }
        set net [odb::dbNet_getNet $block $net_id]
        # a net lists its pins newest first: connected in reverse, they keep
        # their order
        foreach id [lreverse $iterm_ids] {
            [odb::dbITerm_getITerm $block $id] connect $net
        }
        foreach id [lreverse $bterm_ids] {
            [odb::dbBTerm_getBTerm $block $id] connect $net
        }
        [odb::dbWire_getWire $block $wire_id] attach $net
    }
    close $file
}

proc write_held {file_name held} {
    set file [open $file_name w]
    foreach line $held {
        puts $file $line
    }
    close $file
}

switch $step {
    edit {
        open_stage $::env(ECO_START)
        set block [ord::get_db_block]
        set db [ord::get_db]
        write_record $eco_dir/start_record.txt
        source $eco_dir/cones.tcl

        set ::new_nets [dict create]
        proc eco_net {name} {
            if {![dict exists $::new_nets $name]} {
                set base [regsub -all {[^A-Za-z0-9_]} [file tail $name] {}]
                set net_name [db_name "[file dirname $name]/${::prefix}_$base"]
                set net [odb::dbNet_create [ord::get_db_block] $net_name]
                if {$net eq "NULL"} {
                    error "cannot create net $net_name"
                }
                dict set ::new_nets $name $net
            }
            return [dict get $::new_nets $name]
        }
        proc leaf_net {leaf} {
            lassign $leaf kind name
            switch $kind {
                new { return [eco_net $name] }
                reg { return [pin_net [find_inst $name] Q] }
                port {
                    set bterm [[ord::get_db_block] findBTerm $name]
                    if {$bterm eq "NULL"} { error "no port $name" }
                    return [$bterm getNet]
                }
                default { error "a cone reads $kind $name, which the edit does not take" }
            }
        }

        # registers
        # CTRL's existing bit gives the new register its clock leaf, reset
        # net and scan enable, and the place after it in its scan chain.
        set sibling [find_inst $::env(ECO_SIBLING)]
        set released {}
        foreach entry $eco_cones {
            lassign $entry register master pins cells
            if {[catch {find_inst $register} inst]} {
                set inst [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP)] [db_name $register]]
                foreach pin {CLK RESET_B SCE} {
                    [$inst findITerm $pin] connect [pin_net $sibling $pin]
                }
                set q_net [odb::dbNet_create $block [db_name $::env(ECO_REGISTER_NET)]]
                [$inst findITerm Q] connect $q_net
                dict set ::new_nets [lindex [dict get $pins Q] 1] $q_net
                puts "register [$inst getName] added as $::env(SCAN_FLOP)"
            }
            set old_d [[$inst findITerm D] getNet]
            [$inst findITerm D] disconnect
            [$inst findITerm D] connect [eco_net [lindex [dict get $pins D] 1]]
            if {$old_d ne "NULL"} {
                lappend released $old_d
            }
        }

        # cones from the resynthesized netlist
        # A cell shared by two cones is made once.
        set counter 0
        set made [dict create]
        foreach entry $eco_cones {
            lassign $entry register master pins cells
            foreach cell $cells {
                lassign $cell name cell_master cell_pins
                if {[dict exists $made $name]} continue
                dict set made $name 1
                set inst [odb::dbInst_create $block [$db findMaster $cell_master] \
                    [db_name "[file dirname $name]/${prefix}_[incr counter]"]]
                foreach {pin leaf} $cell_pins {
                    [$inst findITerm $pin] connect [leaf_net $leaf]
                }
            }
            puts "cone of $register: [llength $cells] cells, [dict size $made] made so far"
        }

        # bit 15 of the DAC register
        # One XOR between the existing D net and the D pin keeps the mixer
        # sum behind that net as it is.
        set dac [find_inst $::env(ECO_DAC_REGISTER)]
        set sum_net [pin_net $dac D]
        [$dac findITerm D] disconnect
        set hier [file dirname [$dac getName]]
        set xor [odb::dbInst_create $block [$db findMaster sg13g2_xor2_1] "$hier/${prefix}_dac_xor"]
        set xor_net [odb::dbNet_create $block "$hier/${prefix}_dac_d"]
        [$xor findITerm A] connect $sum_net
        [$xor findITerm B] connect [pin_net [find_inst $::env(ECO_NEW_REGISTER)] Q]
        [$xor findITerm X] connect $xor_net
        [$dac findITerm D] connect $xor_net

        # logic that the new cones left without a load
        set removed {}
        set work $released
        while {[llength $work]} {
            set net [lindex $work 0]
            set work [lrange $work 1 end]
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads || $driver eq ""} continue
            set master [[$driver getMaster] getName]
            if {![string match sg13g2_* $master] || [regexp {^sg13g2_(s?df|dl|tie)} $master]} continue
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $work} {
                    lappend work [$iterm getNet]
                }
            }
            lappend removed "[$driver getName] $master"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        write_list $eco_dir/removed_logic.txt $removed
        puts "cells left without a load and removed: [llength $removed]"

        # scan: the new register follows its sibling in the chain
        set new_register [find_inst $::env(ECO_NEW_REGISTER)]
        set chains [open $::env(ECO_CHAINS)]
        set lines [split [read -nonewline $chains] \n]
        close $chains
        set index [lsearch -exact $lines "  [$sibling getName]"]
        if {$index < 0} {
            error "[$sibling getName] is on no scan chain"
        }
        set next_name [string trim [lindex $lines [expr {$index + 1}]]]
        if {[string match chain* $next_name]} {
            error "[$sibling getName] ends its chain"
        }
        set next [find_inst $next_name]
        set scan_net [pin_net $next SCD]
        [$next findITerm SCD] disconnect
        [$new_register findITerm SCD] connect $scan_net
        [$next findITerm SCD] connect [pin_net $new_register Q]
        set lines [linsert $lines [expr {$index + 1}] "  [$new_register getName]"]
        for {set line $index} {$line >= 0} {incr line -1} {
            if {[regexp {^chain (\d+) group (\d+) length (\d+)$} [lindex $lines $line] -> chain group length]} {
                lset lines $line "chain $chain group $group length [expr {$length + 1}]"
                break
            }
        }
        set chains [open $eco_dir/scan_chains.txt w]
        puts $chains "# generated by eco/offset_binary/eco.tcl from the chains of release 1.0"
        puts $chains [join [lrange $lines 1 end] \n]
        close $chains
        puts "scan: [$new_register getName] between [$sibling getName] and $next_name on chain $chain"

        # fanout
        # A net of the start that the new cells load beyond the fanout limit
        # hands the new loads to a buffer of their own, so that its old
        # loads keep their wires. Clock nets keep their sinks.
        set record [read_record $eco_dir/start_record.txt]
        set limit $::env(ECO_MAX_FANOUT)
        set fanout_count 0
        set candidates {}
        foreach inst [changed_insts $record] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"
                        && $net ne [pin_net $sibling CLK] && [dict exists $record net,[$net getName]]
                        && $net ni $candidates} {
                    lappend candidates $net
                }
            }
        }
        foreach net $candidates {
            set loads {}
            set new_loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                    if {![dict exists $record inst,[[$iterm getInst] getName]]} {
                        lappend new_loads $iterm
                    }
                }
            }
            if {[llength $loads] <= $limit} continue

            # A net whose old loads fill it already takes the buffer on the
            # net ahead of its own driving buffer.
            set source $net
            if {[llength $loads] - [llength $new_loads] >= $limit} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                    error "[$net getName] is full and has no driving buffer"
                }
                set source [pin_net $driver A]
                set upstream 0
                foreach iterm [$source getITerms] {
                    incr upstream [$iterm isInputSignal]
                }
                if {$upstream >= $limit} {
                    error "[$net getName] is full, and so is [$source getName] ahead of it"
                }
            }
            set hier [file dirname [[[lindex $new_loads 0] getInst] getName]]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "$hier/${prefix}_fanout_[incr fanout_count]"]
            set out [odb::dbNet_create $block "$hier/${prefix}_fanout_${fanout_count}_x"]
            $out setSigType [$net getSigType]
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $out
            foreach iterm $new_loads {
                $iterm disconnect
                $iterm connect $out
            }
            puts "fanout: [$net getName] had [llength $loads] loads, [llength $new_loads] new ones moved behind [$buffer getName] on [$source getName]"
        }

        # start places
        # A new cell starts at the mean of the placed cells on its nets, the
        # clock aside, and outside the keep-out round the DAC stage, but for
        # the XOR beside its register.
        set record [read_record $eco_dir/start_record.txt]
        set added [changed_insts $record]
        set units [$block getDbUnitsPerMicron]
        # The XOR sits by the sum's driver, so that the long wire up the DAC
        # column stays on the register's D pin as in release 1.0. Beside the
        # register, the router ran that wire 730 um on Metal2 into the XOR's
        # small input, over the antenna ratio, and a diode there would have
        # entered the keep-out.
        set sum_driver ""
        foreach iterm [$sum_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set sum_driver [$iterm getInst]
            }
        }
        $xor setLocation {*}[$sum_driver getLocation]
        $xor setPlacementStatus PLACED
        # The register stays by its sibling, near the clock leaf they share.
        $new_register setLocation {*}[$sibling getLocation]
        $new_register setPlacementStatus PLACED
        foreach pass {1 2 3} {
            foreach inst $added {
                if {$inst eq $xor || $inst eq $new_register} continue
                set sum_x 0
                set sum_y 0
                set count 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq [pin_net $sibling CLK]} continue
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                        lassign [$other_inst getLocation] x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
                if {$count == 0} continue
                set x [expr {$sum_x / $count}]
                set y [expr {$sum_y / $count}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }

        foreach inst $added {
            if {[$inst getPlacementStatus] eq "NONE"} {
                error "[$inst getName] connects to no placed cell"
            }
        }

        # buffers on the new nets, with every start cell and net held
        # The new names are free of brackets, so patterns find them.
        set_dont_touch [get_cells *]
        set_dont_touch [get_nets *]
        unset_dont_touch [get_cells [list *${prefix}_* $::env(ECO_NEW_REGISTER)]]
        unset_dont_touch [get_nets [list *${prefix}_* $::env(ECO_REGISTER_NET)]]
        # the XOR drives the register's wire alone, as the sum's driver did
        set_dont_touch [get_nets [$xor_net getName]]
        # The register drives the XOR across the die, which the wire-length
        # bound splits with buffers.
        estimate_parasitics -placement
        repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 500
        report_net -digits 3 $::env(ECO_REGISTER_NET)
        unset_dont_touch [get_cells *]
        unset_dont_touch [get_nets *]
        write_db $eco_dir/edit.odb
    }

    place {
        open_stage $eco_dir/edit.odb
        set block [ord::get_db_block]
        set record [read_record $eco_dir/start_record.txt]
        set added [changed_insts $record]
        file delete $eco_dir/fillers_removed.txt
        legalize $added $eco_dir/fillers_removed.txt
        check_keep_out $added
        write_list $eco_dir/added_cells.txt [lmap inst $added {
            concat [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
        }]
        puts "cells added: [llength $added]"
        write_db $eco_dir/place.odb
    }

    route {
        open_stage $eco_dir/place.odb
        set block [ord::get_db_block]
        set record [read_record $eco_dir/start_record.txt]
        set added [changed_insts $record]

        # stale wires: nets whose pins changed or that reach a new cell
        set touched {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set key net,[$net getName]
            set stale [expr {![dict exists $record $key] || [lindex [dict get $record $key] 0] ne [net_pins $net]}]
            if {!$stale} {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] in $added} {
                        set stale 1
                        break
                    }
                }
            }
            if {$stale} {
                lappend touched [$net getName]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        write_list $eco_dir/touched_nets.txt [lsort $touched]
        puts "nets to route: [llength $touched]"

        # The DAC stage keeps its wires: without the hold, the detailed
        # router ripped up and rerouted the root net of the clock group of
        # the DAC registers round the ECO's new wires.
        set held [hold_wires $block [dict keys [dac_stage_nets $block]]]
        puts "nets held: [llength $held]"

        set route_args [list -output_drc $eco_dir/reports/drc.rpt -drc_report_iter_step 10 -verbose 1]
        global_route -congestion_report_file $eco_dir/reports/congestion.rpt -allow_congestion
        detailed_route {*}$route_args
        write_held $eco_dir/held_wires.txt $held
        write_db $eco_dir/route_held.odb
    }

    release {
        open_stage $eco_dir/route_held.odb
        set block [ord::get_db_block]
        release_wires $block $eco_dir/held_wires.txt
        if {[llength [$block getObstructions]] != 0} {
            error "obstructions left on the routed database"
        }
        if {[check_antennas -report_file $eco_dir/reports/antennas.rpt]} {
            error "antenna violations on the routed database"
        }
        write_db $eco_dir/route.odb
    }

    final {
        open_stage $eco_dir/route.odb
        global_connect
        check_placement -verbose
        check_antennas -report_file $eco_dir/reports/final_antennas.rpt
        report_design_area
        write_db $eco_dir/final.odb
        write_def $eco_dir/final.def
        write_verilog $eco_dir/final.v
    }
}
