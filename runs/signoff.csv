name,figure,value
cabac_dec,bench_bin_rate,1.131
cabac_dec,bench_fifo_read_cycles,3
cabac_dec,bench_replay_cycles,3
cabac_dec,bench_replays,90
cabac_dec,bench_stall_cycles,469
cabac_dec,bench_workload_cycles,43027
cabac_dec,cell_area_um2,9450.03
cabac_dec,core_area_um2,26219.2
cabac_dec,die_area_um2,26937.7
cabac_dec,excepted_endpoints,8
cabac_dec,exceptions,6
cabac_dec,hold_slack_ns,0.0032
cabac_dec,max_delays_ns,1.25
cabac_dec,period_ns,1.25
cabac_dec,power_mw,45.6367
cabac_dec,setup_slack_ns,0.014733
cabac_dec,synth_cells,57041
cabac_dec,timed_endpoints,40950
cabac_dec,wire_length_um,482338
