name,figure,value
pdc_chan,bench_cycles,1970
pdc_chan,bench_faded_bins,1262
pdc_chan,bench_idle_addresses,178
pdc_chan,bench_latency_cycles,15
pdc_chan,bench_pairs_checked,1792
pdc_chan,bench_shots_seen,7
pdc_chan,cell_area_um2,363156
pdc_chan,core_area_um2,1.13591e+06
pdc_chan,die_area_um2,1.1546e+06
pdc_chan,excepted_endpoints,0
pdc_chan,exceptions,4
pdc_chan,hold_slack_ns,0.032209
pdc_chan,period_ns,7.692
pdc_chan,power_mw,55.8894
pdc_chan,setup_slack_ns,0.569818
pdc_chan,synth_cells,23100
pdc_chan,timed_endpoints,8474
pdc_chan,wire_length_um,1.19179e+06
pdc_top,bench_bins_per_cycle,2
pdc_top,bench_cycles,3793
pdc_top,bench_latency_cycles,28
pdc_top,cell_area_um2,523336
pdc_top,core_area_um2,6.22707e+06
pdc_top,die_area_um2,6.65724e+06
pdc_top,excepted_endpoints,1558
pdc_top,exceptions,6
pdc_top,hold_slack_ns,0.076932
pdc_top,max_delays_ns,47.692
pdc_top,period_ns,7.692
pdc_top,power_mw,318.085
pdc_top,setup_slack_ns,0.149183
pdc_top,synth_cells,27581
pdc_top,timed_endpoints,16139
pdc_top,wire_length_um,2.51904e+06
