# Test input for scripts/port_timing: flow/sdc/common.sdc of commit f8585d1, before the
# SPI and TAP inputs took the falling edge and capture timed the scan enable.
# make port-timing must fail on this set.
set core_period 11.574

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.347 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# tap clock
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 3.0 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.050 [get_clocks jtag_tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_load 8.0 [get_ports {dac_data[*] dac_clk}]
set_load 2.0 [get_ports {strm_ready spi_miso jtag_tdo irq}]
set_input_transition 0.5 [all_inputs]
set_max_fanout 8 [current_design]

# tap ports
set_input_delay -clock jtag_tck -max 40.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# frame sync
# Board window at the pins: frame_sync settles 5.787 ns before a rising
# core_clk and holds 2.0 ns after it.
set_input_delay -clock core_clk -max 5.787 [get_ports frame_sync]
set_input_delay -clock core_clk -min 2.0 [get_ports frame_sync]

# asynchronous inputs
# The resets are asserted asynchronously and released through synchronizers,
# so the release is bounded by one core period and has no hold check. The
# zero input delays only name a launching clock, which the bound overrides.
set_input_delay -clock core_clk 0.0 [get_ports {rst_n strm_rst_n}]
set_input_delay -clock jtag_tck 0.0 [get_ports jtag_trst_n]
set async_inputs [get_ports {rst_n strm_rst_n jtag_trst_n}]
# reset release within one core period
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# no hold check on reset release
set_false_path -hold -from $async_inputs

# irq is a level that the host samples at its own pace, so it is bounded
# by one core period and has no hold check.
set_output_delay -clock core_clk 0.0 [get_ports irq]
# irq level within one core period
set_max_delay $core_period -ignore_clock_latency -to [get_ports irq]
# no hold check on irq
set_false_path -hold -to [get_ports irq]

# tap crossings
# The BIST control and status cross between jtag_tck and core_clk through a
# toggle handshake with the data held stable, bounded by one core period.
# handshake jtag_tck to core_clk within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# handshake core_clk to jtag_tck within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
# no hold check from jtag_tck to core_clk
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
# no hold check from core_clk to jtag_tck
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
