name,figure,value
barberry_exc-func,bench_capture_from_ns,34293.8
barberry_exc-func,bench_capture_to_ns,34316.9
barberry_exc-func,bench_cycles,4.88526e+06
barberry_exc-func,bench_dac_samples_per_cycle,1
barberry_exc-func,bench_power_from_ns,5.57487e+07
barberry_exc-func,bench_power_to_ns,5.59455e+07
barberry_exc-func,bench_shift_from_ns,139386
barberry_exc-func,bench_shift_to_ns,282568
barberry_exc-func,bench_stress_samples_per_cycle,1
barberry_exc-func,bench_sync_first_nonzero_cycle,81976
barberry_exc-func,cell_area_um2,974427
barberry_exc-func,core_area_um2,6.2997e+06
barberry_exc-func,die_area_um2,1.05625e+07
barberry_exc-func,excepted_endpoints,15389
barberry_exc-func,exceptions,31
barberry_exc-func,hold_slack_ns,0.029007
barberry_exc-func,max_delays_ns,11.574
barberry_exc-func,multicycles,3
barberry_exc-func,period_ns,11.574
barberry_exc-func,power_mw,86.4088
barberry_exc-func,setup_slack_ns,0.279368
barberry_exc-func,synth_cells,62505
barberry_exc-func,timed_endpoints,56494
barberry_exc-func,wire_length_um,3.36309e+06
barberry_exc-shift,bench_capture_from_ns,34293.8
barberry_exc-shift,bench_capture_to_ns,34316.9
barberry_exc-shift,bench_cycles,30303
barberry_exc-shift,bench_dac_samples_per_cycle,1
barberry_exc-shift,bench_power_from_ns,5.57487e+07
barberry_exc-shift,bench_power_to_ns,5.59455e+07
barberry_exc-shift,bench_shift_from_ns,139386
barberry_exc-shift,bench_shift_to_ns,282568
barberry_exc-shift,bench_stress_samples_per_cycle,1
barberry_exc-shift,bench_sync_first_nonzero_cycle,81976
barberry_exc-shift,cell_area_um2,974427
barberry_exc-shift,core_area_um2,6.2997e+06
barberry_exc-shift,die_area_um2,1.05625e+07
barberry_exc-shift,excepted_endpoints,15389
barberry_exc-shift,exceptions,31
barberry_exc-shift,hold_slack_ns,0.029024
barberry_exc-shift,max_delays_ns,11.574
barberry_exc-shift,multicycles,3
barberry_exc-shift,period_ns,11.574
barberry_exc-shift,power_mw,38.0972
barberry_exc-shift,setup_slack_ns,0.300699
barberry_exc-shift,synth_cells,62505
barberry_exc-shift,timed_endpoints,56494
barberry_exc-shift,wire_length_um,3.36283e+06
barberry_exc_offset_binary-func,bench_capture_from_ns,34293.8
barberry_exc_offset_binary-func,bench_capture_to_ns,34316.9
barberry_exc_offset_binary-func,bench_cycles,4.88526e+06
barberry_exc_offset_binary-func,bench_dac_samples_per_cycle,1
barberry_exc_offset_binary-func,bench_power_from_ns,5.57487e+07
barberry_exc_offset_binary-func,bench_power_to_ns,5.59455e+07
barberry_exc_offset_binary-func,bench_shift_from_ns,139386
barberry_exc_offset_binary-func,bench_shift_to_ns,282568
barberry_exc_offset_binary-func,bench_stress_samples_per_cycle,1
barberry_exc_offset_binary-func,bench_sync_first_nonzero_cycle,81976
barberry_exc_offset_binary-func,cell_area_um2,963071
barberry_exc_offset_binary-func,core_area_um2,6.2997e+06
barberry_exc_offset_binary-func,die_area_um2,1.05625e+07
barberry_exc_offset_binary-func,excepted_endpoints,15077
barberry_exc_offset_binary-func,exceptions,31
barberry_exc_offset_binary-func,hold_slack_ns,0.06006
barberry_exc_offset_binary-func,max_delays_ns,11.574
barberry_exc_offset_binary-func,multicycles,3
barberry_exc_offset_binary-func,period_ns,11.574
barberry_exc_offset_binary-func,power_mw,86.048
barberry_exc_offset_binary-func,setup_slack_ns,0.473929
barberry_exc_offset_binary-func,synth_cells,62505
barberry_exc_offset_binary-func,timed_endpoints,50507
barberry_exc_offset_binary-func,wire_length_um,3.37923e+06
barberry_exc_offset_binary-shift,bench_capture_from_ns,34293.8
barberry_exc_offset_binary-shift,bench_capture_to_ns,34316.9
barberry_exc_offset_binary-shift,bench_cycles,30303
barberry_exc_offset_binary-shift,bench_dac_samples_per_cycle,1
barberry_exc_offset_binary-shift,bench_power_from_ns,5.57487e+07
barberry_exc_offset_binary-shift,bench_power_to_ns,5.59455e+07
barberry_exc_offset_binary-shift,bench_shift_from_ns,139386
barberry_exc_offset_binary-shift,bench_shift_to_ns,282568
barberry_exc_offset_binary-shift,bench_stress_samples_per_cycle,1
barberry_exc_offset_binary-shift,bench_sync_first_nonzero_cycle,81976
barberry_exc_offset_binary-shift,cell_area_um2,963071
barberry_exc_offset_binary-shift,core_area_um2,6.2997e+06
barberry_exc_offset_binary-shift,die_area_um2,1.05625e+07
barberry_exc_offset_binary-shift,excepted_endpoints,15077
barberry_exc_offset_binary-shift,exceptions,31
barberry_exc_offset_binary-shift,hold_slack_ns,0.06006
barberry_exc_offset_binary-shift,max_delays_ns,11.574
barberry_exc_offset_binary-shift,multicycles,3
barberry_exc_offset_binary-shift,period_ns,11.574
barberry_exc_offset_binary-shift,power_mw,37.9619
barberry_exc_offset_binary-shift,setup_slack_ns,0.473929
barberry_exc_offset_binary-shift,synth_cells,62505
barberry_exc_offset_binary-shift,timed_endpoints,50507
barberry_exc_offset_binary-shift,wire_length_um,3.37923e+06
