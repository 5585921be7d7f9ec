# worst setup and hold of one mode at one corner, read as at sign-off
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] cell_corner io_lib sram_corner

# libraries
suppress_message STA 1212
read_liberty $platform/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/$io_lib.lib
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(FILL_DATABASE)

# The tree builder escapes the slashes in its names, and the extraction ran
# on names without the escapes.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FILL_SPEF)] 1]
    read_spef $::env(FILL_SPEF)
    sta::set_path_divider /
}
read_parasitics

# constraints of the mode, clocks propagated
set ::clock_tree_built 1
set here [pwd]
cd $::env(FILL_ROOT)
source flow/sdc/$mode.sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's first timing query keeps each net's reduced model, so the
# parasitics are read once more after it, as sign-off does.
read_parasitics

# results
set out [open $::env(FILL_OUT) w]
report_parasitic_annotation
foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts $out "$side\t-\t-"
        continue
    }
    puts $out "$side\t[format %.4f [get_property $worst slack]]\t[get_full_name [get_property $worst endpoint]]"
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded -fields {slew cap} \
        -digits 4 > $::env(FILL_REPORT)_$side.rpt
}
close $out
