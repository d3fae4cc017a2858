name,figure,value
etc_channel,bench_cycles,10558
etc_channel,bench_entry_path_probes,64
etc_channel,bench_max_receive_latency_ps,10000
etc_channel,bench_max_refresh_interval,457
etc_channel,bench_read_vectors_per_kcycle,1000
etc_channel,bench_sixty_four_byte_one_channel_per_kcycle,197
etc_channel,bench_sixty_four_byte_round_robin_per_kcycle,240
etc_channel,cell_area_um2,3754.29
etc_channel,core_area_um2,6691
etc_channel,die_area_um2,7050.71
etc_channel,excepted_endpoints,318
etc_channel,exceptions,18
etc_channel,hold_slack_ns,0.011819
etc_channel,max_delays_ns,1.18
etc_channel,period_ns,1
etc_channel,power_mw,11.4461
etc_channel,setup_slack_ns,0.058027
etc_channel,synth_cells,20453
etc_channel,timed_endpoints,23050
etc_channel,wire_length_um,139957
kinross_etc,bench_cycles,10558
kinross_etc,bench_entry_path_probes,64
kinross_etc,bench_max_receive_latency_ps,10000
kinross_etc,bench_max_refresh_interval,457
kinross_etc,bench_read_vectors_per_kcycle,1000
kinross_etc,bench_sixty_four_byte_one_channel_per_kcycle,197
kinross_etc,bench_sixty_four_byte_round_robin_per_kcycle,240
kinross_etc,cell_area_um2,7933.71
kinross_etc,core_area_um2,55400.7
kinross_etc,die_area_um2,56123.5
kinross_etc,excepted_endpoints,17
kinross_etc,exceptions,9
kinross_etc,hold_slack_ns,0.011088
kinross_etc,max_delays_ns,0.64
kinross_etc,period_ns,1
kinross_etc,power_mw,175.779
kinross_etc,setup_slack_ns,0.067065
kinross_etc,synth_cells,33249
kinross_etc,timed_endpoints,39972
kinross_etc,wire_length_um,727029
