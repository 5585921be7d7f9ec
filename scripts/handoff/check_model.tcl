read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_BOARD)
link_design board

# The board's view of the chip: clocks at the pins, 8 pF on the DAC pins,
# and zero external delays so that each path shows the model's own arc. The
# clocks are propagated, since the timer takes the model's clock tree path
# off every arc of an ideal clock.
create_clock -name core_clk -period 11.574 [get_ports core_clk]
create_clock -name strm_clk -period 40.0 [get_ports strm_clk]
set_propagated_clock [all_clocks]
set_load 8.0 [get_ports {dac_data[*] dac_clk}]
set_input_transition 0.5 [all_inputs]
set_output_delay -clock core_clk 0.0 [get_ports {dac_data[*] dac_clk}]
set_input_delay -clock strm_clk 0.0 [get_ports {strm_data[*]}]

set out [open $::env(HANDOFF_CHECK) w]
proc ns {value} {
    format %.3f [expr {$value * 1e9}]
}

# From the rising core_clk edge, earliest and latest. The model also gives
# dac_clk an arc from the falling edge, which is left out here.
foreach port [concat [get_ports {dac_data[*]}] [get_ports dac_clk]] {
    set name [get_full_name $port]
    set to [expr {$name eq "dac_clk" ? "-rise_to" : "-to"}]
    set row [list clock_to_output $name]
    foreach side {min max} {
        set path [lindex [find_timing_paths -rise_from [get_clocks core_clk] $to $port -path_delay $side] 0]
        if {$path eq ""} {
            lappend row -
        } else {
            lappend row [ns [$path data_arrival_time]]
        }
    }
    puts $out [join $row \t]
}

# setup and hold at the stream inputs, against strm_clk at its pin
foreach pin [get_pins {u_chip/strm_data[*]}] {
    set row [list setup_hold [get_full_name [get_ports [get_name $pin]]]]
    foreach side {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
        if {$path eq ""} {
            lappend row -
        } elseif {$side eq "max"} {
            lappend row [format %.3f [expr {40.0 - [ns [$path data_required_time]]}]]
        } else {
            lappend row [ns [$path data_required_time]]
        }
    }
    puts $out [join $row \t]
}
close $out
