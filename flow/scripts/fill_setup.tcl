# Setup with the fill's capacitance
# The GDS fill adds 11.6% to the wire capacitance (make fill-timing), which no
# extraction of the routed database sees. The ECO stage's setup repair reads
# it, but its later reroutes and hold steps are judged without setup, and on
# the database of commit e8fbe1f's flow make fill-timing read -0.211 ns at
# spi_miso (func, slow corner): an sg13g2_nand2_2 of the SPI output drives
# 0.22 pF of wire to the inverter by the pad, at a slew of 1.06 ns. This
# stage extracts the ECO's database once more, repairs setup in mode func at
# the slow corner with the fill's share by moving pad drivers (below),
# repairs hold in every mode, and routes the changes incrementally. Each
# step runs in a session of its own. The procedures are the ECO stage's: its
# script defines them and does nothing else when ECO_STEP names no step of
# its own.
if {![info exists ::env(FILL_STEP)]} {
    set steps {extract func shift capture route recheck}
    # FILL_STEPS can restart the sequence at a later step.
    if {[info exists ::env(FILL_STEPS)]} {
        set steps $::env(FILL_STEPS)
    }
    foreach step $steps {
        set ::env(FILL_STEP) $step
        puts "fill_setup step $step"
        exec openroad -no_splash -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
    }
    exit
}
set ::env(ECO_STEP) procs
source flow/scripts/eco.tcl
set step $::env(FILL_STEP)

# The stage's own files (record, parasitics, reports) stay in a folder of
# their own, so that the ECO stage's reports are kept.
set final_db $flow_dir/fill_setup.odb
set flow_dir $flow_dir/fill_setup
file mkdir $flow_dir/reports

# An output pad's driver by the pad
# The pad's input is driven by a strong inverter or buffer, which placement
# puts by the pad; where the gate ahead of it lies far off, that gate drives
# the long wire. repair_timing could not buffer such a net here: on the
# database of commit e8fbe1f's flow it gave up at spi_miso once (RSZ-0075)
# and crashed in its rebuffering once (signal 11 in getPinGridPositions),
# so this stage does not call it. For every output whose setup slack is
# under margin ns, the pad's driver, and the buffers or inverters behind it
# up to the first gate over 100 um away, move to that gate, so that the
# strong cell drives the long wire. The route step puts them into legal
# rows.
proc move_pad_drivers {margin} {
    set block [ord::get_db_block]
    set far [expr {100 * [$block getDbUnitsPerMicron]}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set port [get_ports [$bterm getName]]
        set paths [find_timing_paths -to $port -path_delay max]
        if {[llength $paths] == 0} continue
        set slack [get_property [lindex $paths 0] slack]
        if {$slack eq "" || $slack >= $margin} continue
        # the pad, its input net and the cell that drives it
        set pad "NULL"
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq "NULL"} continue
        set input [[$pad findITerm c2p] getNet]
        set driver [net_driver $input]
        if {$driver eq "NULL"} continue
        # Walk back from the pad's driver through cells of one input whose
        # output drives the next cell alone, up to the first long wire, and
        # move the cells walked next to the gate that drives that wire. A
        # repair buffer between the driver and the pad would otherwise hide
        # the long wire one cell back: on the layout of commit 38dd2a9's
        # flow spi_miso read -0.135 ns in make fill-timing so.
        set chain [list [$driver getInst]]
        while {[llength $chain] <= 3} {
            set cell [lindex $chain end]
            set inputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} break
            set gate [net_driver [[lindex $inputs 0] getNet]]
            if {$gate eq "NULL"} break
            lassign [$cell getLocation] cx cy
            lassign [[$gate getInst] getLocation] gx gy
            set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
            puts "[$bterm getName]: slack [format %.3f $slack], [$cell getName] [expr {$distance / [$block getDbUnitsPerMicron]}] um from [[$gate getInst] getName]"
            if {$distance > $far} {
                foreach inst $chain {
                    $inst setLocation $gx $gy
                    $inst setPlacementStatus PLACED
                    puts "  [$inst getName] moved to [[$gate getInst] getName]"
                }
                incr moved
                break
            }
            # on only through a gate whose output drives this cell alone
            set loads 0
            foreach iterm [[$gate getNet] getITerms] {
                if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
                    incr loads
                }
            }
            if {$loads != 1} break
            lappend chain [$gate getInst]
        }
    }
    return $moved
}

# Loads that leave the stream inputs' delay chains
# The ECO stage puts a chain of delay cells after each stream data input's
# pad, in front of all its loads, and judges the chain's setup before the
# chain's nets are routed (delay_inputs_at_pads in eco.tcl). Among the loads
# stand the scan inputs of chains, whose paths already carry delay cells of
# their own for shift: on the ECO database of commit cfc73cd's flow the
# path from strm_data[1] through the chain to the first flop of chain 1 read
# -0.126 ns in mode capture at the slow corner with the fill's share
# (+0.047 ns without it), where a chain cell drives 0.136 pF of wire. A load
# of a chain whose setup slack in capture is under setup_floor ns moves back
# to the pad's net, ahead of the chain, where its hold slack less the
# chain's delay at the fast corner keeps the margin; the route step routes
# both nets again.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc min_arrival {pin} {
    set arrival ""
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property [get_pins $pin] $property]
        if {[string is double -strict $value] && ($arrival eq "" || $value < $arrival)} {
            set arrival $value
        }
    }
    return $arrival
}

proc trim_pad_chains {setup_floor margin} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match pad_hold_* [$inst getName]]} continue
        # the last cell of a chain drives no other cell of it
        set out [[$inst findITerm X] getNet]
        set last 1
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [string match pad_hold_* [[$iterm getInst] getName]]} {
                set last 0
            }
        }
        if {!$last} continue
        set head $inst
        while {1} {
            set driver [net_driver [[$head findITerm A] getNet]]
            if {$driver eq "NULL" || ![string match pad_hold_* [[$driver getInst] getName]]} break
            set head [$driver getInst]
        }
        set pad_net [[$head findITerm A] getNet]
        set start [min_arrival [pin_name [$head findITerm A]]]
        set end [min_arrival [pin_name [$inst findITerm X]]]
        if {$start eq "" || $end eq ""} {
            error "pad chain of [$pad_net getName]: no arrival at its ends"
        }
        set delay [expr {$end - $start}]
        foreach load [$out getITerms] {
            if {![$load isInputSignal] || [is_diode [$load getInst]]} continue
            set pin [get_pins [pin_name $load]]
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {![string is double -strict $setup] || $setup >= $setup_floor} continue
            set verdict kept
            if {[string is double -strict $hold] && $hold - $delay >= $margin} {
                $load disconnect
                $load connect $pad_net
                set verdict "moved to [$pad_net getName]"
                incr moved
            }
            puts [format "pad chain %s: %s setup %.3f hold %.3f chain %.3f ns, %s" [$inst getName] \
                [pin_name $load] $setup $hold $delay $verdict]
        }
    }
    puts "pad chains: $moved loads moved ahead of their chain"
    return $moved
}

# the nets whose pins differ from the record's
proc rewired_nets {record} {
    set file [open $record]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "net"} {
            set old([lindex $line 1]) [lindex $line 2]
        }
    }
    close $file
    set rewired {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists old($name)] || $old($name) ne [net_pins $net]} {
            lappend rewired $name
        }
    }
    return $rewired
}

switch $step {
    extract {
        # The database is written ahead of the extraction, which drops the
        # router's patches from it.
        open_stage $::env(FLOW_DIR)/eco.odb
        write_record $flow_dir/record.txt
        remove_fillers
        write_db $flow_dir/edit.odb
        write_corner_parasitics fill
    }

    func {
        # The scaled extraction reads the fill's share as an average. On the
        # database of commit e8fbe1f's flow it read spi_miso at +0.153 ns,
        # where make fill-timing, with the fill extracted as metal, read
        # -0.211 ns: the long wire of that path runs past more fill than the
        # average. The margin of 0.5 ns covers that gap of 0.364 ns; in that
        # run no other path of mode func lay within it (the next, jtag_tdo,
        # at +0.638 ns). The DAC window is left out, as in the ECO stage:
        # with both corners loaded its forwarded clock takes the wrong
        # corner's latency.
        open_stage $flow_dir/edit.odb func
        read_db_parasitics fill
        set_false_path -to [get_ports {dac_data[*]}]
        report_worst_slack -max -digits 3
        report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
        move_pad_drivers 0.5
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_checks -path_delay max -to [get_ports spi_miso] -fields {cap slew} -digits 3
        repair_hold_extracted 0.05 fill
        report_worst_slack -min -digits 3
        write_db $flow_dir/edit.odb
    }

    shift - capture {
        # hold in the other modes, for cells that the setup repair resized
        open_stage $flow_dir/edit.odb $step
        read_db_parasitics fill
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        if {$step eq "capture"} {
            trim_pad_chains 0.3 0.1
        }
        repair_hold_extracted 0.05 fill
        report_worst_slack -min -digits 3
        write_db $flow_dir/edit.odb
    }

    route {
        open_stage $flow_dir/edit.odb
        set changed [changed_insts $flow_dir/record.txt]
        puts "setup with the fill: [llength $changed] cells new or changed"
        foreach inst $changed {
            puts "  [$inst getName] [[$inst getMaster] getName]"
        }
        # a load moved ahead of its pad chain changes two nets and no cell
        set rewired [rewired_nets $flow_dir/record.txt]
        puts "setup with the fill: [llength $rewired] nets with other pins"
        if {[llength $changed] > 0 || [llength $rewired] > 0} {
            reroute_changes $flow_dir/record.txt
        } else {
            filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
            global_connect
        }
        report_design_area
        write_db $final_db
    }

    recheck {
        # the routed result on the same extraction, for the log only
        open_stage $final_db func
        write_corner_parasitics recheck
        read_db_parasitics recheck
        set_false_path -to [get_ports {dac_data[*]}]
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_checks -path_delay max -to [get_ports spi_miso] -fields {cap slew} -digits 3
    }
}
