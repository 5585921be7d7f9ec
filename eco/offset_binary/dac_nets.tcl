# The nets of the DAC stage of the open database, as a dict from dbNet to
# kind: every signal net on a DAC register, delay cell, pad driver or DAC pad
# ("data", or "register clock" on a register's clock pin), and each net from a
# DAC register clock pin and from the dac_clk pad back through buffers and
# delay cells to the clock gate ("clock branch"). The D, scan and reset pins
# of the registers are left out: the D net of bit 15 is the one the ECO
# changes. Read by the ECO's route step, which holds these wires, and by
# dac_stage.tcl, which compares them with release 1.0.

proc dac_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc dac_stage_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(u_core/u_upconv/dac_data\\\[\d+\\\]\$_DFF_PN0_|dac_data_delay_\d+|dac_pad_driver_\d+|u_pad_dac_data_\d+|u_pad_dac_clk)$} $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {D SCD SCE RESET_B}} continue
            dict set nets $net [expr {$pin eq "CLK" ? "register clock" : "data"}]
        }
    }
    foreach net [dict keys $nets] {
        if {[dict get $nets $net] ne "register clock" && ![string match *dac_clk* [$net getName]]} continue
        set current $net
        while {1} {
            set driver [dac_driver_inst $current]
            if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv|clkbuf)} [[$driver getMaster] getName]]} break
            set current [[lindex [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0] getNet]
            dict set nets $current "clock branch"
        }
    }
    return $nets
}
