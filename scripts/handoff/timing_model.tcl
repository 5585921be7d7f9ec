source [file dirname [info script]]/corners.tcl

set corner $::env(HANDOFF_CORNER)
read_corner $corner
read_db $::env(HANDOFF_DB)
plain_names
read_parasitics $::env(HANDOFF_SPEF)

# func.sdc sets a 0.5 ns input transition and no driving cell, so no port
# driver is counted into the arcs.
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

# forwarded clock
# A generated clock on the dac_clk port gives the model an arc related to
# that output itself, which readers drop. Here dac_clk is timed as data
# from core_clk like the bus, so the model carries both against one clock.
delete_generated_clock [get_clocks dac_clk]
set_output_delay -clock core_clk 0.0 [get_ports {dac_clk dac_data[*]}]

write_timing_model -library_name barberry_exc_$corner -cell_name barberry_exc $::env(HANDOFF_OUT)
