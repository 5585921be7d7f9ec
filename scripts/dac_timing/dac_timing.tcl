source [file dirname [info script]]/../measure/open.tcl

set corner $::env(DAC_CORNER)
set sdc [expr {[info exists ::env(DAC_SDC)] ? $::env(DAC_SDC) : "flow/sdc/func.sdc"}]
set out [open $::env(DAC_OUT) w]

# one corner in the session, as at sign-off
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

set first [lindex [[ord::get_db_block] getInsts] 0]
if {[info exists ::env(DAC_SPEF)] && $::env(DAC_SPEF) ne ""} {
    read_spef $::env(DAC_SPEF)
    puts $out "parasitics\textracted from $::env(DAC_SPEF)"
} elseif {$first ne "" && [$first isPlaced]} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts $out "parasitics\testimated from placement"
} else {
    puts $out "parasitics\tnone, the design is not placed"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Setup takes the earliest dac_clk at its pin and the latest data, hold the
# reverse, each with the SDC's derates and uncertainty.
puts $out "period\t[get_property [get_clocks core_clk] period]"
for {set bit 0} {$bit < 16} {incr bit} {
    set port [get_ports -quiet "dac_data\[$bit\]"]
    set row [list "dac_data\[$bit\]"]
    foreach side {max min} {
        set ends {}
        if {$port ne ""} {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        set end [lindex $ends 0]
        if {$end eq "" || [$end target_clk] eq "NULL" || [get_full_name [$end target_clk]] ne "dac_clk"} {
            lappend row - - -
        } else {
            lappend row [ns [$end data_arrival_time]] [ns [$end target_clk_delay]] [format %.3f [get_property $end slack]]
        }
    }
    puts $out [join $row \t]
}
close $out
