source [file dirname [info script]]/corners.tcl

# The logic netlist, the slow corner's SPEF and the func SDC read together
# as an integrator would, with the timer's default hierarchy divider.
set folder $::env(HANDOFF_FOLDER)
read_corner slow_1p08V_125C
read_verilog $folder/barberry_exc.v
link_design barberry_exc
read_spef $folder/barberry_exc_slow_1p08V_125C.spef
read_sdc $folder/barberry_exc_func.sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
