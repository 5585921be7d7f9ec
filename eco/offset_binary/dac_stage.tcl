# Lists the nets of the DAC stage of a database, and the clock arrival of
# each DAC register at one corner on the given parasitics.
# env: DAC_DB, DAC_CORNER, DAC_SPEF, DAC_OUT
source scripts/measure/open.tcl

set corner $::env(DAC_CORNER)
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
open_design $::env(DAC_DB)
read_spef $::env(DAC_SPEF)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source [file join [file dirname [info script]] dac_nets.tcl]
set nets [dict create]
dict for {net kind} [dac_stage_nets $block] {
    dict set nets [$net getName] $kind
}

set out [open $::env(DAC_OUT) w]
dict for {net kind} $nets {
    puts $out "net\t$net\t$kind"
}

# clock arrivals at the DAC registers
set count 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match {u_core/u_upconv/dac_data*} $name]} continue
    puts $out [format "arrival\t%s\t%s\t%.4f" $corner $name [get_property $pin arrival_max_rise]]
    incr count
}
close $out
if {$count != 16} {
    puts "dac stage: $count DAC register clock pins found"
    exit 1
}
