read_db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)

# The supply netlist keeps every instance, fill and bond pads included, for
# LVS. The logic netlist leaves out the cells without function.
write_verilog -include_pwr_gnd $out/barberry_exc_pg.v

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/barberry_exc.v
