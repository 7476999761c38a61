name,figure,value
inr_slice,bench_load_end_ns,2570.15
inr_slice,bench_load_start_ns,648.837
inr_slice,bench_rx_gbps,108.91
inr_slice,cell_area_um2,5440.67
inr_slice,core_area_um2,19511.5
inr_slice,die_area_um2,20771.3
inr_slice,excepted_endpoints,220
inr_slice,exceptions,14
inr_slice,hold_slack_ns,0.012442
inr_slice,max_delays_ns,1.176
inr_slice,period_ns,1.176
inr_slice,power_mw,54.7192
inr_slice,setup_slack_ns,0.029807
inr_slice,synth_cells,39799
inr_slice,timed_endpoints,21522
inr_slice,wire_length_um,357323
inr_slice_eco1,bench_load_end_ns,2570.15
inr_slice_eco1,bench_load_start_ns,648.837
inr_slice_eco1,bench_rx_gbps,108.91
inr_slice_eco1,cell_area_um2,5418.72
inr_slice_eco1,core_area_um2,19511.5
inr_slice_eco1,die_area_um2,20771.3
inr_slice_eco1,excepted_endpoints,220
inr_slice_eco1,exceptions,14
inr_slice_eco1,hold_slack_ns,0.007766
inr_slice_eco1,max_delays_ns,1.176
inr_slice_eco1,period_ns,1.176
inr_slice_eco1,power_mw,54.4439
inr_slice_eco1,setup_slack_ns,0.003561
inr_slice_eco1,synth_cells,39749
inr_slice_eco1,timed_endpoints,21664
inr_slice_eco1,wire_length_um,353874
