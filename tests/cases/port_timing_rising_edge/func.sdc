# Test input for scripts/port_timing: flow/sdc/func.sdc of commit f8585d1, before the
# SPI and TAP inputs took the falling edge and capture timed the scan enable.
# make port-timing must fail on this set.
source tests/cases/port_timing_rising_edge/common.sdc

# stream clock
create_clock -name strm_clk -period 40.0 [get_ports strm_clk]
set_clock_uncertainty -setup 1.2 [get_clocks strm_clk]
set_clock_uncertainty -hold 0.050 [get_clocks strm_clk]

# spi clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.050 [get_clocks spi_sclk]

# forwarded dac clock
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 1 [get_ports dac_clk]
set_clock_uncertainty -setup 0.347 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.050 [get_clocks dac_clk]

# mode
if {![info exists bist_enable_value]} {
    set bist_enable_value 0
}

# test_mode is 0 in the functional and BIST modes
set_case_analysis 0 [get_ports test_mode]

set bist_enable_pins [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_BIST_EN"]
# The wrappers turn the BIST controller's enable into A_BIST_EN at each macro,
# so the macro pins stand for the BIST enable.
set_case_analysis $bist_enable_value $bist_enable_pins

# test_mode holds the stream and SPI clock muxes on their pad clocks, but the
# timer's check for registers with several clocks ignores case analysis, so
# the group clock inputs of both muxes are disabled as well.
set_disable_timing -from A1 -to X [get_cells {u_core/u_clkrst/u_strm_clk_mux/u_cell
    u_core/u_clkrst/u_spi_clk_mux/u_cell}]

# stream interface
# The stream and SPI budgets are the board's, at the pins, so they count
# from the clock edge at its pad. The hold that the clock trees take from
# the stream and SPI inputs is repaired in the layout.
set stream_inputs [get_ports {strm_valid strm_sof strm_chan[*] strm_data[*]}]
set_input_delay -clock strm_clk -max 18.0 $stream_inputs
set_input_delay -clock strm_clk -min 0.0 $stream_inputs
set_output_delay -clock strm_clk -max 18.0 [get_ports strm_ready]
set_output_delay -clock strm_clk -min 0.0 [get_ports strm_ready]
set scan_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"]
# test_mode holds every scan enable low here, so no scan flop captures SCD
set_disable_timing -from CLK -to SCD $scan_cells
set lockup_latches [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_dllrq_1"]
# the lockup latches carry only scan data, which no flop takes in this mode
if {[llength $lockup_latches] > 0} {
    set_disable_timing -from GATE_N -to D $lockup_latches
}

# spi
set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# dac bus
# The window is counted from dac_clk at its pin, so the bus and the clock
# leave through the same pad type and their pad delays cancel.
set_output_delay -clock dac_clk -max 7.52 [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -min 0.0 [get_ports {dac_data[*]}]

# stream crossing
# The byte FIFO crosses strm_clk to core_clk with Gray pointers, so each
# direction is bounded by one core period and has no hold check.
# Gray pointers strm_clk to core_clk within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks strm_clk] -to [get_clocks core_clk]
# Gray pointers core_clk to strm_clk within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks strm_clk]
# no hold check from strm_clk to core_clk
set_false_path -hold -from [get_clocks strm_clk] -to [get_clocks core_clk]
# no hold check from core_clk to strm_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks strm_clk]

# spi crossing
# Register requests and read data cross by toggle handshake with the data
# held stable, so each direction is bounded by one core period.
# handshake spi_sclk to core_clk within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# handshake core_clk to spi_sclk within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# no hold check from spi_sclk to core_clk
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# no hold check from core_clk to spi_sclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
