name,figure,value
hendaye_tcd,bench_cluster_cycles,124
hendaye_tcd,bench_peak_end_ns,6319.95
hendaye_tcd,bench_peak_start_ns,6179.81
hendaye_tcd,cell_area_um2,10378.6
hendaye_tcd,core_area_um2,32464.9
hendaye_tcd,die_area_um2,33259
hendaye_tcd,excepted_endpoints,64
hendaye_tcd,exceptions,5
hendaye_tcd,hold_slack_ns,0.00444
hendaye_tcd,period_ns,0.909
hendaye_tcd,power_mw,97.8672
hendaye_tcd,setup_slack_ns,0.020457
hendaye_tcd,synth_cells,65946
hendaye_tcd,timed_endpoints,63715
hendaye_tcd,wire_length_um,617209
