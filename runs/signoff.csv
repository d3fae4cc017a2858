name,figure,value
etc_channel,bench_cycles,10558
etc_channel,bench_ebuf_peak_words_lane0,5
etc_channel,bench_ebuf_peak_words_lane1,5
etc_channel,bench_ebuf_peak_words_lane2,5
etc_channel,bench_ebuf_peak_words_lane3,5
etc_channel,bench_ebuf_peak_writer_count_lane0,6
etc_channel,bench_ebuf_peak_writer_count_lane1,6
etc_channel,bench_ebuf_peak_writer_count_lane2,6
etc_channel,bench_ebuf_peak_writer_count_lane3,6
etc_channel,bench_entry_path_probes,64
etc_channel,bench_first_access_least_edges_capture_core,13
etc_channel,bench_first_access_least_edges_capture_csr,2
etc_channel,bench_first_access_least_edges_core,14
etc_channel,bench_first_access_least_edges_core_in_csr,4
etc_channel,bench_first_access_least_edges_core_then_csr,4
etc_channel,bench_first_access_least_edges_core_twice,14
etc_channel,bench_first_access_least_edges_csr,4
etc_channel,bench_first_access_least_edges_csr_in_core,14
etc_channel,bench_first_access_least_edges_csr_then_core,14
etc_channel,bench_first_access_most_edges_capture_core,13
etc_channel,bench_first_access_most_edges_capture_csr,2
etc_channel,bench_first_access_most_edges_core,14
etc_channel,bench_first_access_most_edges_core_in_csr,5
etc_channel,bench_first_access_most_edges_core_then_csr,14
etc_channel,bench_first_access_most_edges_core_twice,14
etc_channel,bench_first_access_most_edges_csr,5
etc_channel,bench_first_access_most_edges_csr_in_core,14
etc_channel,bench_first_access_most_edges_csr_then_core,14
etc_channel,bench_lane_arrival_spread_cycles,2.999
etc_channel,bench_lanes_up_polls,34
etc_channel,bench_latency_vectors_judged,12609
etc_channel,bench_max_refresh_interval,457
etc_channel,bench_read_vectors_per_kcycle,1000
etc_channel,bench_reset_cases_capture_core,24
etc_channel,bench_reset_cases_capture_csr,4
etc_channel,bench_reset_cases_core,56
etc_channel,bench_reset_cases_core_in_csr,4
etc_channel,bench_reset_cases_core_then_csr,16
etc_channel,bench_reset_cases_core_twice,14
etc_channel,bench_reset_cases_csr,56
etc_channel,bench_reset_cases_csr_in_core,4
etc_channel,bench_reset_cases_csr_then_core,7
etc_channel,bench_sixty_four_byte_one_channel_per_kcycle,208
etc_channel,bench_sixty_four_byte_round_robin_per_kcycle,223
etc_channel,bench_strobe_excursion_ui_lane0,2.018
etc_channel,bench_strobe_excursion_ui_lane1,2.043
etc_channel,bench_strobe_excursion_ui_lane2,2.017
etc_channel,bench_strobe_excursion_ui_lane3,2.013
etc_channel,bench_worst_receive_latency_cycles,9.998
etc_channel,cell_area_um2,3486.19
etc_channel,core_area_um2,6250.27
etc_channel,die_area_um2,6597.16
etc_channel,excepted_endpoints,322
etc_channel,exceptions,20
etc_channel,hold_slack_ns,0.010919
etc_channel,max_delays_ns,1.18
etc_channel,period_ns,1
etc_channel,power_mw,6.57952
etc_channel,setup_slack_ns,0.072383
etc_channel,synth_cells,15961
etc_channel,timed_endpoints,23736
etc_channel,wire_length_um,135142
etc_channel_1_2,bench_cycles,10558
etc_channel_1_2,bench_ebuf_peak_words_lane0,5
etc_channel_1_2,bench_ebuf_peak_words_lane1,5
etc_channel_1_2,bench_ebuf_peak_words_lane2,5
etc_channel_1_2,bench_ebuf_peak_words_lane3,5
etc_channel_1_2,bench_ebuf_peak_writer_count_lane0,6
etc_channel_1_2,bench_ebuf_peak_writer_count_lane1,6
etc_channel_1_2,bench_ebuf_peak_writer_count_lane2,6
etc_channel_1_2,bench_ebuf_peak_writer_count_lane3,6
etc_channel_1_2,bench_entry_path_probes,64
etc_channel_1_2,bench_first_access_least_edges_capture_core,13
etc_channel_1_2,bench_first_access_least_edges_capture_csr,2
etc_channel_1_2,bench_first_access_least_edges_core,14
etc_channel_1_2,bench_first_access_least_edges_core_in_csr,4
etc_channel_1_2,bench_first_access_least_edges_core_then_csr,4
etc_channel_1_2,bench_first_access_least_edges_core_twice,14
etc_channel_1_2,bench_first_access_least_edges_csr,4
etc_channel_1_2,bench_first_access_least_edges_csr_in_core,14
etc_channel_1_2,bench_first_access_least_edges_csr_then_core,14
etc_channel_1_2,bench_first_access_most_edges_capture_core,13
etc_channel_1_2,bench_first_access_most_edges_capture_csr,2
etc_channel_1_2,bench_first_access_most_edges_core,14
etc_channel_1_2,bench_first_access_most_edges_core_in_csr,5
etc_channel_1_2,bench_first_access_most_edges_core_then_csr,14
etc_channel_1_2,bench_first_access_most_edges_core_twice,14
etc_channel_1_2,bench_first_access_most_edges_csr,5
etc_channel_1_2,bench_first_access_most_edges_csr_in_core,14
etc_channel_1_2,bench_first_access_most_edges_csr_then_core,14
etc_channel_1_2,bench_lane_arrival_spread_cycles,2.999
etc_channel_1_2,bench_lanes_up_polls,34
etc_channel_1_2,bench_latency_vectors_judged,12609
etc_channel_1_2,bench_max_refresh_interval,457
etc_channel_1_2,bench_read_vectors_per_kcycle,1000
etc_channel_1_2,bench_reset_cases_capture_core,24
etc_channel_1_2,bench_reset_cases_capture_csr,4
etc_channel_1_2,bench_reset_cases_core,56
etc_channel_1_2,bench_reset_cases_core_in_csr,4
etc_channel_1_2,bench_reset_cases_core_then_csr,16
etc_channel_1_2,bench_reset_cases_core_twice,14
etc_channel_1_2,bench_reset_cases_csr,56
etc_channel_1_2,bench_reset_cases_csr_in_core,4
etc_channel_1_2,bench_reset_cases_csr_then_core,7
etc_channel_1_2,bench_sixty_four_byte_one_channel_per_kcycle,197
etc_channel_1_2,bench_sixty_four_byte_round_robin_per_kcycle,240
etc_channel_1_2,bench_strobe_excursion_ui_lane0,2.018
etc_channel_1_2,bench_strobe_excursion_ui_lane1,2.043
etc_channel_1_2,bench_strobe_excursion_ui_lane2,2.017
etc_channel_1_2,bench_strobe_excursion_ui_lane3,2.013
etc_channel_1_2,bench_worst_receive_latency_cycles,9.998
etc_channel_1_2,cell_area_um2,3791.62
etc_channel_1_2,core_area_um2,6250.27
etc_channel_1_2,die_area_um2,6597.16
etc_channel_1_2,excepted_endpoints,322
etc_channel_1_2,exceptions,20
etc_channel_1_2,hold_slack_ns,0.01193
etc_channel_1_2,max_delays_ns,1.18
etc_channel_1_2,period_ns,1
etc_channel_1_2,power_mw,11.479
etc_channel_1_2,setup_slack_ns,0.063211
etc_channel_1_2,synth_cells,20525
etc_channel_1_2,timed_endpoints,23082
etc_channel_1_2,wire_length_um,147045
kinross_etc,bench_cycles,10558
kinross_etc,bench_ebuf_peak_words_lane0,5
kinross_etc,bench_ebuf_peak_words_lane1,5
kinross_etc,bench_ebuf_peak_words_lane2,5
kinross_etc,bench_ebuf_peak_words_lane3,5
kinross_etc,bench_ebuf_peak_writer_count_lane0,6
kinross_etc,bench_ebuf_peak_writer_count_lane1,6
kinross_etc,bench_ebuf_peak_writer_count_lane2,6
kinross_etc,bench_ebuf_peak_writer_count_lane3,6
kinross_etc,bench_entry_path_probes,64
kinross_etc,bench_first_access_least_edges_capture_core,13
kinross_etc,bench_first_access_least_edges_capture_csr,2
kinross_etc,bench_first_access_least_edges_core,14
kinross_etc,bench_first_access_least_edges_core_in_csr,4
kinross_etc,bench_first_access_least_edges_core_then_csr,4
kinross_etc,bench_first_access_least_edges_core_twice,14
kinross_etc,bench_first_access_least_edges_csr,4
kinross_etc,bench_first_access_least_edges_csr_in_core,14
kinross_etc,bench_first_access_least_edges_csr_then_core,14
kinross_etc,bench_first_access_most_edges_capture_core,13
kinross_etc,bench_first_access_most_edges_capture_csr,2
kinross_etc,bench_first_access_most_edges_core,14
kinross_etc,bench_first_access_most_edges_core_in_csr,5
kinross_etc,bench_first_access_most_edges_core_then_csr,14
kinross_etc,bench_first_access_most_edges_core_twice,14
kinross_etc,bench_first_access_most_edges_csr,5
kinross_etc,bench_first_access_most_edges_csr_in_core,14
kinross_etc,bench_first_access_most_edges_csr_then_core,14
kinross_etc,bench_lane_arrival_spread_cycles,2.999
kinross_etc,bench_lanes_up_polls,34
kinross_etc,bench_latency_vectors_judged,12609
kinross_etc,bench_max_refresh_interval,457
kinross_etc,bench_read_vectors_per_kcycle,1000
kinross_etc,bench_reset_cases_capture_core,24
kinross_etc,bench_reset_cases_capture_csr,4
kinross_etc,bench_reset_cases_core,56
kinross_etc,bench_reset_cases_core_in_csr,4
kinross_etc,bench_reset_cases_core_then_csr,16
kinross_etc,bench_reset_cases_core_twice,14
kinross_etc,bench_reset_cases_csr,56
kinross_etc,bench_reset_cases_csr_in_core,4
kinross_etc,bench_reset_cases_csr_then_core,7
kinross_etc,bench_sixty_four_byte_one_channel_per_kcycle,208
kinross_etc,bench_sixty_four_byte_round_robin_per_kcycle,223
kinross_etc,bench_strobe_excursion_ui_lane0,2.018
kinross_etc,bench_strobe_excursion_ui_lane1,2.043
kinross_etc,bench_strobe_excursion_ui_lane2,2.017
kinross_etc,bench_strobe_excursion_ui_lane3,2.013
kinross_etc,bench_worst_receive_latency_cycles,9.998
kinross_etc,cell_area_um2,6782.82
kinross_etc,core_area_um2,53292
kinross_etc,die_area_um2,54002
kinross_etc,excepted_endpoints,12
kinross_etc,exceptions,8
kinross_etc,hold_slack_ns,0.005183
kinross_etc,max_delays_ns,0.74
kinross_etc,own_power_mw,16.9171
kinross_etc,period_ns,1
kinross_etc,power_mw,144.444
kinross_etc,setup_slack_ns,0.070518
kinross_etc,synth_cells,31313
kinross_etc,timed_endpoints,40528
kinross_etc,wire_length_um,711309
kinross_etc_1_2,bench_cycles,10558
kinross_etc_1_2,bench_ebuf_peak_words_lane0,5
kinross_etc_1_2,bench_ebuf_peak_words_lane1,5
kinross_etc_1_2,bench_ebuf_peak_words_lane2,5
kinross_etc_1_2,bench_ebuf_peak_words_lane3,5
kinross_etc_1_2,bench_ebuf_peak_writer_count_lane0,6
kinross_etc_1_2,bench_ebuf_peak_writer_count_lane1,6
kinross_etc_1_2,bench_ebuf_peak_writer_count_lane2,6
kinross_etc_1_2,bench_ebuf_peak_writer_count_lane3,6
kinross_etc_1_2,bench_entry_path_probes,64
kinross_etc_1_2,bench_first_access_least_edges_capture_core,13
kinross_etc_1_2,bench_first_access_least_edges_capture_csr,2
kinross_etc_1_2,bench_first_access_least_edges_core,14
kinross_etc_1_2,bench_first_access_least_edges_core_in_csr,4
kinross_etc_1_2,bench_first_access_least_edges_core_then_csr,4
kinross_etc_1_2,bench_first_access_least_edges_core_twice,14
kinross_etc_1_2,bench_first_access_least_edges_csr,4
kinross_etc_1_2,bench_first_access_least_edges_csr_in_core,14
kinross_etc_1_2,bench_first_access_least_edges_csr_then_core,14
kinross_etc_1_2,bench_first_access_most_edges_capture_core,13
kinross_etc_1_2,bench_first_access_most_edges_capture_csr,2
kinross_etc_1_2,bench_first_access_most_edges_core,14
kinross_etc_1_2,bench_first_access_most_edges_core_in_csr,5
kinross_etc_1_2,bench_first_access_most_edges_core_then_csr,14
kinross_etc_1_2,bench_first_access_most_edges_core_twice,14
kinross_etc_1_2,bench_first_access_most_edges_csr,5
kinross_etc_1_2,bench_first_access_most_edges_csr_in_core,14
kinross_etc_1_2,bench_first_access_most_edges_csr_then_core,14
kinross_etc_1_2,bench_lane_arrival_spread_cycles,2.999
kinross_etc_1_2,bench_lanes_up_polls,34
kinross_etc_1_2,bench_latency_vectors_judged,12609
kinross_etc_1_2,bench_max_refresh_interval,457
kinross_etc_1_2,bench_read_vectors_per_kcycle,1000
kinross_etc_1_2,bench_reset_cases_capture_core,24
kinross_etc_1_2,bench_reset_cases_capture_csr,4
kinross_etc_1_2,bench_reset_cases_core,56
kinross_etc_1_2,bench_reset_cases_core_in_csr,4
kinross_etc_1_2,bench_reset_cases_core_then_csr,16
kinross_etc_1_2,bench_reset_cases_core_twice,14
kinross_etc_1_2,bench_reset_cases_csr,56
kinross_etc_1_2,bench_reset_cases_csr_in_core,4
kinross_etc_1_2,bench_reset_cases_csr_then_core,7
kinross_etc_1_2,bench_sixty_four_byte_one_channel_per_kcycle,197
kinross_etc_1_2,bench_sixty_four_byte_round_robin_per_kcycle,240
kinross_etc_1_2,bench_strobe_excursion_ui_lane0,2.018
kinross_etc_1_2,bench_strobe_excursion_ui_lane1,2.043
kinross_etc_1_2,bench_strobe_excursion_ui_lane2,2.017
kinross_etc_1_2,bench_strobe_excursion_ui_lane3,2.013
kinross_etc_1_2,bench_worst_receive_latency_cycles,9.998
kinross_etc_1_2,cell_area_um2,7468.68
kinross_etc_1_2,core_area_um2,53292
kinross_etc_1_2,die_area_um2,54002
kinross_etc_1_2,excepted_endpoints,12
kinross_etc_1_2,exceptions,8
kinross_etc_1_2,hold_slack_ns,0.010332
kinross_etc_1_2,max_delays_ns,0.74
kinross_etc_1_2,period_ns,1
kinross_etc_1_2,power_mw,172.674
kinross_etc_1_2,setup_slack_ns,0.051351
kinross_etc_1_2,synth_cells,32889
kinross_etc_1_2,timed_endpoints,39974
kinross_etc_1_2,wire_length_um,721493
kinross_etc_eco,bench_cycles,10558
kinross_etc_eco,bench_ebuf_peak_words_lane0,5
kinross_etc_eco,bench_ebuf_peak_words_lane1,5
kinross_etc_eco,bench_ebuf_peak_words_lane2,5
kinross_etc_eco,bench_ebuf_peak_words_lane3,5
kinross_etc_eco,bench_ebuf_peak_writer_count_lane0,6
kinross_etc_eco,bench_ebuf_peak_writer_count_lane1,6
kinross_etc_eco,bench_ebuf_peak_writer_count_lane2,6
kinross_etc_eco,bench_ebuf_peak_writer_count_lane3,6
kinross_etc_eco,bench_entry_path_probes,64
kinross_etc_eco,bench_first_access_least_edges_capture_core,13
kinross_etc_eco,bench_first_access_least_edges_capture_csr,2
kinross_etc_eco,bench_first_access_least_edges_core,14
kinross_etc_eco,bench_first_access_least_edges_core_in_csr,4
kinross_etc_eco,bench_first_access_least_edges_core_then_csr,4
kinross_etc_eco,bench_first_access_least_edges_core_twice,14
kinross_etc_eco,bench_first_access_least_edges_csr,4
kinross_etc_eco,bench_first_access_least_edges_csr_in_core,14
kinross_etc_eco,bench_first_access_least_edges_csr_then_core,14
kinross_etc_eco,bench_first_access_most_edges_capture_core,13
kinross_etc_eco,bench_first_access_most_edges_capture_csr,2
kinross_etc_eco,bench_first_access_most_edges_core,14
kinross_etc_eco,bench_first_access_most_edges_core_in_csr,5
kinross_etc_eco,bench_first_access_most_edges_core_then_csr,14
kinross_etc_eco,bench_first_access_most_edges_core_twice,14
kinross_etc_eco,bench_first_access_most_edges_csr,5
kinross_etc_eco,bench_first_access_most_edges_csr_in_core,14
kinross_etc_eco,bench_first_access_most_edges_csr_then_core,14
kinross_etc_eco,bench_lane_arrival_spread_cycles,2.999
kinross_etc_eco,bench_latency_vectors_judged,12510
kinross_etc_eco,bench_max_refresh_interval,457
kinross_etc_eco,bench_read_vectors_per_kcycle,1000
kinross_etc_eco,bench_reset_cases_capture_core,24
kinross_etc_eco,bench_reset_cases_capture_csr,4
kinross_etc_eco,bench_reset_cases_core,56
kinross_etc_eco,bench_reset_cases_core_in_csr,4
kinross_etc_eco,bench_reset_cases_core_then_csr,16
kinross_etc_eco,bench_reset_cases_core_twice,14
kinross_etc_eco,bench_reset_cases_csr,56
kinross_etc_eco,bench_reset_cases_csr_in_core,4
kinross_etc_eco,bench_reset_cases_csr_then_core,7
kinross_etc_eco,bench_sixty_four_byte_one_channel_per_kcycle,197
kinross_etc_eco,bench_sixty_four_byte_round_robin_per_kcycle,240
kinross_etc_eco,bench_strobe_excursion_ui_lane0,2.017
kinross_etc_eco,bench_strobe_excursion_ui_lane1,2.042
kinross_etc_eco,bench_strobe_excursion_ui_lane2,2.017
kinross_etc_eco,bench_strobe_excursion_ui_lane3,2.013
kinross_etc_eco,bench_worst_receive_latency_cycles,9.998
kinross_etc_eco,cell_area_um2,7468.68
kinross_etc_eco,core_area_um2,53292
kinross_etc_eco,die_area_um2,54002
kinross_etc_eco,excepted_endpoints,12
kinross_etc_eco,exceptions,8
kinross_etc_eco,hold_slack_ns,0.010332
kinross_etc_eco,max_delays_ns,0.74
kinross_etc_eco,period_ns,1
kinross_etc_eco,power_mw,172.392
kinross_etc_eco,setup_slack_ns,0.051351
kinross_etc_eco,synth_cells,32889
kinross_etc_eco,timed_endpoints,39974
kinross_etc_eco,wire_length_um,721493
