name,figure,value
pdc_chan,bench_cycles,1970
pdc_chan,bench_faded_bins,1262
pdc_chan,bench_latency_cycles,15
pdc_chan,bench_pairs_checked,1792
pdc_chan,bench_shots_seen,7
pdc_chan,cell_area_um2,358959
pdc_chan,core_area_um2,1.13591e+06
pdc_chan,die_area_um2,1.1546e+06
pdc_chan,excepted_endpoints,0
pdc_chan,exceptions,4
pdc_chan,hold_slack_ns,0.097207
pdc_chan,period_ns,7.692
pdc_chan,power_mw,54.4337
pdc_chan,setup_slack_ns,0.469656
pdc_chan,synth_cells,22966
pdc_chan,timed_endpoints,8520
pdc_chan,wire_length_um,1.08842e+06
