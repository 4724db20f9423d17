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
