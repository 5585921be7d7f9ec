# One mode at one corner: the worst setup and hold path of each SPI and TAP
# port, of the half-cycle paths inside spi_sclk and jtag_tck, and, in
# capture, of the scan enable from strm_valid to the scan flops' SCE pins,
# the group clock gates and the stagger counter. Writes one row a path for
# scripts/port_timing/run.sh to judge.
source [file dirname [info script]]/../measure/open.tcl

set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set sdc_dir [expr {[info exists ::env(PORT_SDC_DIR)] ? $::env(PORT_SDC_DIR) : "flow/sdc"}]
set out [open $::env(PORT_OUT) w]

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_lib io_lib sram_corner
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
open_design $::env(MEASURE_DB)

if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
    puts $out "parasitics\textracted from $::env(PORT_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts $out "parasitics\testimated from placement"
}
# the mode files set propagated clocks once the tree is built
set ::clock_tree_built [expr {![info exists ::env(PORT_IDEAL)] || $::env(PORT_IDEAL) eq ""}]
read_sdc $sdc_dir/$mode.sdc
puts $out "sdc\t$sdc_dir/$mode.sdc"

# ITEM SIDE: the first path of report_checks, as launch edge, launch and
# capture times, external delay, slack, start and end
proc path_row {item side args} {
    set scratch $::env(PORT_OUT).rpt
    report_checks {*}$args -path_delay $side -group_path_count 1 -format full -digits 3 > $scratch
    set handle [open $scratch]
    set report [read $handle]
    close $handle
    file delete $scratch
    if {[string match "*No paths found*" $report] || ![regexp {Startpoint: (\S+)} $report -> start]} {
        puts $::out [join [list $item $side none - - - - - - -] \t]
        return
    }
    regexp {Endpoint: (\S+)} $report -> end
    set clocks [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $report]
    set delay -
    regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(input|output) external delay} $report -> delay
    if {![regexp -line {^\s+(-?[0-9.]+)\s+slack} $report -> slack] || [llength $clocks] < 10} {
        puts $::out [join [list $item $side unread - - - - - $start $end] \t]
        return
    }
    lassign [lrange $clocks 0 4] -> launch_time - launch_clock launch_edge
    lassign [lrange $clocks 5 9] -> capture_time - capture_clock capture_edge
    # the timer names a falling-edge register's clock inverted (clk' rise)
    foreach side_name {launch capture} {
        upvar 0 ${side_name}_clock clock_name ${side_name}_edge edge_name
        if {[string index $clock_name end] eq "'"} {
            set clock_name [string range $clock_name 0 end-1]
            set edge_name [expr {$edge_name eq "rise" ? "fall" : "rise"}]
        }
    }
    puts $::out [join [list $item $side $launch_clock:$launch_edge $launch_time \
        $capture_clock:$capture_edge $capture_time $delay $slack $start $end] \t]
}

if {$mode eq "func"} {
    foreach port {spi_mosi spi_cs_n jtag_tms jtag_tdi} {
        foreach side {max min} {
            path_row in:$port $side -from [get_ports $port]
        }
    }
    foreach port {spi_miso jtag_tdo} {
        foreach side {max min} {
            path_row out:$port $side -to [get_ports $port]
        }
    }
    foreach clock {spi_sclk jtag_tck} {
        foreach side {max min} {
            path_row half:$clock:rise_fall $side -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
            path_row half:$clock:fall_rise $side -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
        }
    }
} else {
    # the chain flops: every scan flop but the spares, whose SCE is tied low
    set sce_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"] {
        if {[string match spare_* [get_name $cell]]} continue
        lappend sce_pins [get_pins -of_objects $cell -filter "name == SCE"]
    }
    # the gates' test enables; their GATE pins come from the stagger counter
    set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
        -filter "name == SCE"]
    set stagger_pins [get_pins -of_objects [get_cells -hierarchical u_core/u_clkrst/stagger*] -filter "name == D"]
    set source [get_ports strm_valid]
    foreach side {max min} {
        path_row se:sce $side -from $source -to $sce_pins
        path_row se:gates $side -from $source -to $gate_pins
        path_row se:stagger $side -from $source -to $stagger_pins
        # how many of each group's pins a path from strm_valid reaches
        foreach {name pins} [list sce $sce_pins gates $gate_pins stagger $stagger_pins] {
            set ends [find_timing_paths -from $source -to $pins -path_delay $side \
                -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1 -unique_paths_to_endpoint]
            set reached [dict create]
            foreach end $ends {
                dict set reached [get_full_name [[$end path] pin]] 1
            }
            puts $out [join [list count:$name $side [dict size $reached] [llength $pins]] \t]
        }
    }
}
close $out
