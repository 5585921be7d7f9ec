source [file dirname [info script]]/open.tcl
open_design $::env(MEASURE_DB)

set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL"}
}

proc is_flop {master} {
    regexp {^sg13g2_s?df} [$master getName]
}

# Walks back from a scan input through buffers, inverters, delay cells,
# lockup latches and input pads. Returns {flop|port|other name}.
proc scan_source {net} {
    while {1} {
        if {$net eq "NULL"} {
            return [list other unconnected]
        }
        set pin [driver $net]
        if {$pin eq ""} {
            return [list other "undriven [$net getName]"]
        }
        if {[string match *dbBTerm* $pin]} {
            return [list port [$pin getName]]
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[is_flop $master]} {
            return [list flop [$inst getName]]
        }
        if {[$master isPad]} {
            set pad_pin [$inst findITerm pad]
            if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
                return [list other [$inst getName]]
            }
            # the pad pin reads as an output, so stop at the port on its net
            set net [$pad_pin getNet]
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            continue
        }
        if {[string match sg13g2_dl* [$master getName]] && [$inst findITerm D] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [list other [$inst getName]]
    }
}

# Walks forward from a chain's last flop to an output port, through the
# scan-out mux, buffers and the output pad.
proc scan_sink {inst} {
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[is_flop $master] || [$master isBlock]} {
                    continue
                }
                if {[$master isPad]} {
                    set pad_pin [$load findITerm pad]
                    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
                        lappend next [$pad_pin getNet]
                    }
                    continue
                }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return ""
}

# clock gate behind each flop, through the clock buffers
proc clock_source {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    if {[info exists ::clock_cache([$net getName])]} {
        return $::clock_cache([$net getName])
    }
    set start [$net getName]
    while {1} {
        set drive [driver $net]
        if {$drive eq "" || [string match *dbBTerm* $drive]} {
            set source [expr {$drive eq "" ? "" : [$drive getName]}]
            break
        }
        set gate [$drive getInst]
        set inputs [signal_inputs $gate]

        # a test clock mux passes its A1 input, the group clock, in test mode
        if {[string match sg13g2_mux2* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm A1] getNet]
            continue
        }
        if {[llength $inputs] != 1 || [[$gate getMaster] isPad]} {
            set source [$gate getName]
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    set ::clock_cache($start) $source
    return $source
}

# links between scan flops
set flops {}
set sequential 0
set floating 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
        incr sequential
    }
    if {![is_scan_flop $master]} {
        continue
    }
    lappend flops $inst
    set name [$inst getName]
    if {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
        incr floating
    }
    set source [scan_source [[$inst findITerm SCD] getNet]]
    set kind($name) [lindex $source 0]
    set from($name) [lindex $source 1]
    if {$kind($name) eq "flop"} {
        if {[info exists next([lindex $source 1])]} {
            puts "  [lindex $source 1] feeds two scan inputs"
            incr ::failures
        }
        set next([lindex $source 1]) $name
    }
}

if {[llength $flops] == 0} {
    cannot_measure scan_chain_count "no scan flops in $::env(MEASURE_DB)"
    finish
}

# chains from the scan-in ports
set lengths {}
set group_flops {}
set chained 0
set wrong_ports 0
set mixed_clocks 0
foreach inst $flops {
    set name [$inst getName]
    if {$kind($name) ne "port"} {
        continue
    }
    set members [list $name]
    set tail $name
    while {[info exists next($tail)] && [llength $members] <= [llength $flops]} {
        set tail $next($tail)
        lappend members $tail
    }
    set clocks [lsort -unique [lmap member $members {clock_source [$block findInst $member]}]]
    set scan_in $from($name)
    set scan_out [scan_sink [$block findInst $tail]]
    set length [llength $members]
    incr chained $length
    lappend lengths $length
    puts [format "  chain %-14s -> %-14s %6d flops behind %s" $scan_in $scan_out $length [join $clocks ", "]]
    if {![regexp {^strm_data\[(\d)\]$} $scan_in -> index] || $scan_out ne "dac_data\[$index\]"} {
        incr wrong_ports
    } else {
        dict incr group_flops [expr {$index / 2}] $length
    }
    if {[llength $clocks] != 1} {
        incr mixed_clocks
    }
}

set loose 0
foreach inst $flops {
    set name [$inst getName]
    if {$kind($name) ne "port" && $kind($name) ne "flop" && [info exists next($name)]} {
        puts "  chain from $from($name) at $name has no scan-in port"
        incr loose
    }
}
puts "  $chained of [llength $flops] scan flops ($sequential flip-flops in all) are on chains from scan-in ports"

# A scan flop with an open SCE or SCD pin has an unknown state in silicon.
report_figure scan_flops_open_scan_pins $floating 0 [expr {$floating ? "FAIL" : "PASS"}]
set count [llength $lengths]
report_figure scan_chain_count $count 8 [expr {$count == 8 ? "PASS" : "FAIL"}]
if {$count == 0} {
    finish
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
report_figure scan_chain_length_min $shortest - INFO
report_figure scan_chain_length_max $longest - INFO
report_figure scan_chain_balance_pct [format %.2f $spread] <=5.00 [expr {$spread <= 5.0 ? "PASS" : "FAIL"}]
report_figure scan_chain_port_mismatches $wrong_ports 0 [expr {$wrong_ports ? "FAIL" : "PASS"}]
report_figure scan_chain_mixed_clocks $mixed_clocks 0 [expr {$mixed_clocks ? "FAIL" : "PASS"}]
report_figure scan_chain_without_port $loose 0 [expr {$loose ? "FAIL" : "PASS"}]

# scan groups, two chains each, equal within 2%
set groups [dict size $group_flops]
if {$groups == 4} {
    set sizes [dict values $group_flops]
    set group_spread [expr {100.0 * ([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes])
                           / [tcl::mathfunc::min {*}$sizes]}]
    puts "  group flops [lmap g [lsort -integer [dict keys $group_flops]] {dict get $group_flops $g}]"
    report_figure scan_group_balance_pct [format %.2f $group_spread] <=2.00 \
        [expr {$group_spread <= 2.0 ? "PASS" : "FAIL"}]
} else {
    report_figure scan_group_balance_pct "${groups}_groups" <=2.00 FAIL
}
finish
