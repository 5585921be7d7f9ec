# extraction as at sign-off, with the fill in the database
read_db $::env(FILL_DATABASE)
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
