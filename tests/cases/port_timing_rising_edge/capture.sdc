# Test input for scripts/port_timing: flow/sdc/capture.sdc of commit f8585d1, before the
# SPI and TAP inputs took the falling edge and capture timed the scan enable.
# make port-timing must fail on this set.
# capture runs one core pulse through every group with the scan enable low
set scan_enable_value 0
source tests/cases/port_timing_rising_edge/shift.sdc

# spi_miso
# The SPI output register shifts on the falling core edge in test mode, so
# spi_miso settles only after the end of the capture cycle. The tester
# strobes it at the end of the following core period.
set_multicycle_path -setup 2 -to [get_ports spi_miso]
# hold stays on the launching edge
set_multicycle_path -hold 1 -to [get_ports spi_miso]
