set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}

# Liberty of each corner as sign-off reads it. The SRAMs' fast view is
# characterized at -55 C, the kit's only fast view for them.
set corner_libs {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_corner {corner} {
    lassign [dict get $::corner_libs $corner] cell_lib io_lib sram_corner
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
    read_liberty $::kit/sg13g2_io/lib/$io_lib.lib
    foreach sram $::srams {
        read_liberty $::kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
}

# The SPEF's hierarchy divider is not the timer's default, so it is taken
# from the file's header, as sign-off reads it.
proc read_parasitics {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "no parasitics $path"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

# The clock tree builder writes names under a kept module with escaped
# slashes (clkbuf_leaf_360_u_core\/gclk...), while sign-off's extraction
# writes them plain. They are renamed in the session so that every net of
# the SPEF is found.
proc plain_names {} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
        }
    }
}
