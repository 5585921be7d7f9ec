name,figure,value
barberry_exc-func,bench_cycles,4.98615e+06
barberry_exc-func,bench_dac_samples_per_cycle,1
barberry_exc-func,bench_power_from_ns,5.69164e+07
barberry_exc-func,bench_power_to_ns,5.71132e+07
barberry_exc-func,bench_shift_from_ns,139386
barberry_exc-func,bench_shift_to_ns,282568
barberry_exc-func,bench_stress_samples_per_cycle,1
barberry_exc-func,bench_sync_first_nonzero_cycle,81976
barberry_exc-func,cell_area_um2,960231
barberry_exc-func,core_area_um2,6.2997e+06
barberry_exc-func,die_area_um2,1.05625e+07
barberry_exc-func,excepted_endpoints,15053
barberry_exc-func,exceptions,31
barberry_exc-func,hold_slack_ns,0.07273
barberry_exc-func,max_delays_ns,11.574
barberry_exc-func,multicycles,3
barberry_exc-func,period_ns,11.574
barberry_exc-func,power_mw,106.178
barberry_exc-func,setup_slack_ns,0.042135
barberry_exc-func,synth_cells,62484
barberry_exc-func,timed_endpoints,50461
barberry_exc-func,wire_length_um,3.3583e+06
