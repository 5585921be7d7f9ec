create_clock -name core_clk -period 11.574 [get_ports core_clk]
set_clock_uncertainty -setup 0.347 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_input_delay -clock core_clk 1.0 [get_ports data]

# forwarded clock and the board's window, as in function
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 1 [get_ports dac_clk]
set_clock_uncertainty -setup 0.347 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.050 [get_clocks dac_clk]
set_load 8.0 [get_ports {dac_data[*] dac_clk}]
set_output_delay -clock dac_clk -max 7.52 [get_ports {dac_data[*]}]
set_output_delay -clock dac_clk -min 0.0 [get_ports {dac_data[*]}]
