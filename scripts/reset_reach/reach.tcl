# One database in one mode at the slow corner: every endpoint of a path from
# the asynchronous inputs rst_n, strm_rst_n and jtag_trst_n, which the reset
# bound of the common constraints (set_max_delay and set_false_path -hold
# -from those ports) covers. Writes one pin a line to REACH_OUT, with the
# cell's master.
source [file dirname [info script]]/../measure/open.tcl

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
open_design $::env(REACH_DB)
set ::clock_tree_built 1
read_sdc flow/sdc/$::env(REACH_MODE).sdc

set async_inputs [get_ports {rst_n strm_rst_n jtag_trst_n}]
set pins [dict create]
foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 100000000 -from $async_inputs] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
        set master port
    } else {
        set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    dict set pins [get_full_name $pin] $master
}
set out [open $::env(REACH_OUT) w]
foreach pin [lsort [dict keys $pins]] {
    puts $out "$pin [dict get $pins $pin]"
}
close $out
puts "reset reach: [dict size $pins] endpoints"
