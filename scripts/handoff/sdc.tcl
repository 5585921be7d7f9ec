source [file dirname [info script]]/corners.tcl

# The mode's SDC is sourced on the final database as sign-off reads it, and
# written out flat, every object by its full name.
read_corner slow_1p08V_125C
read_db $::env(HANDOFF_DB)
plain_names
set ::clock_tree_built 1
read_sdc flow/sdc/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_OUT)
