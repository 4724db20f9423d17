name,figure,value
pdc_chan,bench_cycles,1970
pdc_chan,bench_faded_bins,1262
pdc_chan,bench_idle_addresses,178
pdc_chan,bench_latency_cycles,15
pdc_chan,bench_pairs_checked,1792
pdc_chan,bench_shots_seen,7
pdc_chan,cell_area_um2,363156
pdc_chan,core_area_um2,1.0588e+06
pdc_chan,die_area_um2,1.07682e+06
pdc_chan,excepted_endpoints,0
pdc_chan,exceptions,4
pdc_chan,hold_slack_ns,0.099278
pdc_chan,period_ns,7.692
pdc_chan,power_mw,55.7026
pdc_chan,setup_slack_ns,0.381408
pdc_chan,synth_cells,23100
pdc_chan,timed_endpoints,8474
pdc_chan,wire_length_um,1.18286e+06
pdc_chan_g140,bench_cycles,3792
pdc_chan_g140,bench_faded_bins,150
pdc_chan_g140,bench_idle_addresses,1
pdc_chan_g140,bench_latency_cycles,15
pdc_chan_g140,bench_pairs_checked,3584
pdc_chan_g140,bench_shots_seen,7
pdc_chan_g140,cell_area_um2,431189
pdc_chan_g140,core_area_um2,1.0588e+06
pdc_chan_g140,die_area_um2,1.07682e+06
pdc_chan_g140,excepted_endpoints,0
pdc_chan_g140,exceptions,4
pdc_chan_g140,hold_slack_ns,0.099768
pdc_chan_g140,logic_power_mw,38.3728
pdc_chan_g140,period_ns,7.143
pdc_chan_g140,power_mw,65.5167
pdc_chan_g140,setup_slack_ns,0.31162
pdc_chan_g140,synth_cells,23321
pdc_chan_g140,timed_endpoints,8474
pdc_chan_g140,wire_length_um,1.08478e+06
pdc_top,bench_bins_per_cycle,2
pdc_top,bench_cycles,3793
pdc_top,bench_latency_cycles,28
pdc_top,cell_area_um2,519871
pdc_top,core_area_um2,5.93179e+06
pdc_top,die_area_um2,6.3528e+06
pdc_top,excepted_endpoints,1554
pdc_top,exceptions,6
pdc_top,hold_slack_ns,0.084386
pdc_top,max_delays_ns,47.692
pdc_top,period_ns,7.692
pdc_top,power_mw,315.604
pdc_top,setup_slack_ns,0.268584
pdc_top,synth_cells,27623
pdc_top,timed_endpoints,16137
pdc_top,wire_length_um,2.48014e+06
pdc_top-eco1,bench_bins_per_cycle,2
pdc_top-eco1,bench_cycles,3793
pdc_top-eco1,bench_latency_cycles,28
pdc_top-eco1,cell_area_um2,523449
pdc_top-eco1,core_area_um2,5.93179e+06
pdc_top-eco1,die_area_um2,6.3528e+06
pdc_top-eco1,excepted_endpoints,1554
pdc_top-eco1,exceptions,6
pdc_top-eco1,hold_slack_ns,0.084386
pdc_top-eco1,max_delays_ns,47.692
pdc_top-eco1,period_ns,7.692
pdc_top-eco1,power_mw,315.799
pdc_top-eco1,setup_slack_ns,0.207337
pdc_top-eco1,synth_cells,27808
pdc_top-eco1,timed_endpoints,16137
pdc_top-eco1,wire_length_um,2.50354e+06
pdc_top_g140,bench_bins_per_cycle,2
pdc_top_g140,bench_cycles,3793
pdc_top_g140,bench_latency_cycles,28
pdc_top_g140,cell_area_um2,627133
pdc_top_g140,core_area_um2,5.93179e+06
pdc_top_g140,die_area_um2,6.3528e+06
pdc_top_g140,excepted_endpoints,1574
pdc_top_g140,exceptions,6
pdc_top_g140,hold_slack_ns,0.121529
pdc_top_g140,logic_power_mw,61.1622
pdc_top_g140,max_delays_ns,47.143
pdc_top_g140,period_ns,7.143
pdc_top_g140,power_mw,358.239
pdc_top_g140,setup_slack_ns,0.201531
pdc_top_g140,synth_cells,28010
pdc_top_g140,timed_endpoints,16169
pdc_top_g140,wire_length_um,2.57319e+06
pdc_top_g140-eco2,bench_bins_per_cycle,2
pdc_top_g140-eco2,bench_cycles,3793
pdc_top_g140-eco2,bench_latency_cycles,28
pdc_top_g140-eco2,cell_area_um2,539720
pdc_top_g140-eco2,core_area_um2,5.93179e+06
pdc_top_g140-eco2,die_area_um2,6.3528e+06
pdc_top_g140-eco2,excepted_endpoints,1554
pdc_top_g140-eco2,exceptions,6
pdc_top_g140-eco2,hold_slack_ns,0.089371
pdc_top_g140-eco2,max_delays_ns,47.143
pdc_top_g140-eco2,period_ns,7.143
pdc_top_g140-eco2,power_mw,339.034
pdc_top_g140-eco2,setup_slack_ns,0.246351
pdc_top_g140-eco2,synth_cells,28109
pdc_top_g140-eco2,timed_endpoints,16137
pdc_top_g140-eco2,wire_length_um,2.48452e+06
