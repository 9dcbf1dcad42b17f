name,figure,value
iwf,bench_carriers,16
iwf,bench_fft_cycles_per_symbol,4096
iwf,bench_symbol_latency_cycles,4637
iwf,cell_area_um2,30098.3
iwf,core_area_um2,147141
iwf,die_area_um2,150543
iwf,excepted_endpoints,2772
iwf,exceptions,20
iwf,fft_samples_per_cycle,4
iwf,hold_slack_ns,0.009591
iwf,max_delays_ns,11.796
iwf,period_ns,0.941
iwf,power_mw,259.75
iwf,setup_slack_ns,0.076341
iwf,standard_cell_power_mw,88.38
iwf,symbol_latency_at_16_carriers_cycles,4637
iwf,synth_cells,155247
iwf,timed_endpoints,197457
iwf,wire_length_um,1.61835e+06
iwf-eco,bench_carriers,16
iwf-eco,bench_fft_cycles_per_symbol,4096
iwf-eco,bench_symbol_latency_cycles,4637
iwf-eco,cell_area_um2,30181.3
iwf-eco,core_area_um2,147141
iwf-eco,die_area_um2,150543
iwf-eco,excepted_endpoints,728978
iwf-eco,exceptions,24
iwf-eco,fft_samples_per_cycle,4
iwf-eco,hold_slack_ns,0.009591
iwf-eco,max_delays_ns,19.796
iwf-eco,period_ns,0.941
iwf-eco,power_mw,259.953
iwf-eco,setup_slack_ns,0.010244
iwf-eco,standard_cell_power_mw,88.5834
iwf-eco,symbol_latency_at_16_carriers_cycles,4637
iwf-eco,synth_cells,156086
iwf-eco,timed_endpoints,244930
iwf-eco,wire_length_um,1.67783e+06
