name,figure,value
amrum_ppf,bench_bist_busy_cycles,7828
amrum_ppf,bench_bist_busy_ready_low_cycles,7882
amrum_ppf,bench_bist_fault_cycles,4110
amrum_ppf,bench_bist_fault_ready_low_cycles,4170
amrum_ppf,bench_bist_idle_cycles,4106
amrum_ppf,bench_bist_idle_ready_low_cycles,4170
amrum_ppf,bench_bist_offer_first_wait_offers,3
amrum_ppf,bench_bist_offer_trials,21
amrum_ppf,bench_core_reset_ignored_credits,3
amrum_ppf,bench_cycles,15215
amrum_ppf,bench_dir_init_base_change_cycles,471
amrum_ppf,bench_dir_init_last_tile_cycles,483
amrum_ppf,bench_evict_demand_reads,2054
amrum_ppf,bench_evict_fetches,5608
amrum_ppf,bench_evict_first_use_fetches,11
amrum_ppf,bench_evict_link_queue_fetches,103
amrum_ppf,bench_evict_next_use_1_fetches,6
amrum_ppf,bench_evict_next_use_2_fetches,6
amrum_ppf,bench_evict_next_use_3_fetches,6
amrum_ppf,bench_evict_next_use_4_fetches,6
amrum_ppf,bench_evict_next_use_5_fetches,6
amrum_ppf,bench_evict_next_use_6_fetches,6
amrum_ppf,bench_evict_next_use_7_fetches,6
amrum_ppf,bench_evict_next_use_fetches,9
amrum_ppf,bench_evict_protect_fetches,5
amrum_ppf,bench_evict_rereference_fetches,6
amrum_ppf,bench_evict_stale_flags_fetches,62
amrum_ppf,bench_frames_longest_gap_cycles,107
amrum_ppf,bench_head_to_valid_cycles,5
amrum_ppf,bench_idle_end_ns,2125
amrum_ppf,bench_idle_start_ns,218
amrum_ppf,bench_lone_port_ready_after_triangle_cycles,4171
amrum_ppf,bench_lone_staged_ready_after_triangle_cycles,4171
amrum_ppf,bench_lone_status_reads,604
amrum_ppf,bench_lookahead_16_fetches_ahead,18
amrum_ppf,bench_lookahead_512_fetches_ahead,514
amrum_ppf,bench_peak_fetches,256
amrum_ppf,bench_peak_triangles_per_kcycle,1000
amrum_ppf,bench_quarter_fetches,8217
amrum_ppf,bench_quarter_steady_end_ns,44982
amrum_ppf,bench_quarter_triangles_per_kcycle,249
amrum_ppf,bench_quarter_warm_end_ns,5711
amrum_ppf,bench_steady_end_ns,14447
amrum_ppf,bench_sustained_fetches,8214
amrum_ppf,bench_sustained_triangles_per_kcycle,802
amrum_ppf,bench_warm_end_ns,2702
amrum_ppf,cell_area_um2,16247.7
amrum_ppf,core_area_um2,48581.3
amrum_ppf,die_area_um2,48581.3
amrum_ppf,excepted_endpoints,1924
amrum_ppf,exceptions,11
amrum_ppf,hold_slack_ns,0.003935
amrum_ppf,max_delays_ns,0.952
amrum_ppf,period_ns,0.952
amrum_ppf,power_mw,86.6306
amrum_ppf,setup_slack_ns,0.01833
amrum_ppf,synth_cells,81151
amrum_ppf,timed_endpoints,102520
amrum_ppf,wire_length_um,1.08228e+06
amrum_ppf6,bench_bist_busy_cycles,11196
amrum_ppf6,bench_bist_busy_ready_low_cycles,11224
amrum_ppf6,bench_bist_fault_cycles,7174
amrum_ppf6,bench_bist_fault_ready_low_cycles,7283
amrum_ppf6,bench_bist_idle_cycles,7218
amrum_ppf6,bench_bist_idle_ready_low_cycles,7242
amrum_ppf6,bench_bist_offer_first_wait_offers,3
amrum_ppf6,bench_bist_offer_trials,21
amrum_ppf6,bench_core_reset_ignored_credits,3
amrum_ppf6,bench_cycles,13275
amrum_ppf6,bench_dir_init_base_change_cycles,477
amrum_ppf6,bench_dir_init_last_tile_cycles,483
amrum_ppf6,bench_evict_demand_reads,3207
amrum_ppf6,bench_evict_fetches,8155
amrum_ppf6,bench_evict_first_use_fetches,11
amrum_ppf6,bench_evict_link_queue_fetches,103
amrum_ppf6,bench_evict_next_use_1_fetches,6
amrum_ppf6,bench_evict_next_use_2_fetches,6
amrum_ppf6,bench_evict_next_use_3_fetches,6
amrum_ppf6,bench_evict_next_use_4_fetches,6
amrum_ppf6,bench_evict_next_use_5_fetches,6
amrum_ppf6,bench_evict_next_use_6_fetches,6
amrum_ppf6,bench_evict_next_use_7_fetches,6
amrum_ppf6,bench_evict_next_use_fetches,9
amrum_ppf6,bench_evict_protect_fetches,5
amrum_ppf6,bench_evict_rereference_fetches,6
amrum_ppf6,bench_evict_stale_flags_fetches,62
amrum_ppf6,bench_frames_longest_gap_cycles,122
amrum_ppf6,bench_head_to_valid_cycles,5
amrum_ppf6,bench_idle_end_ns,2125
amrum_ppf6,bench_idle_start_ns,218
amrum_ppf6,bench_lone_port_ready_after_triangle_cycles,7243
amrum_ppf6,bench_lone_staged_ready_after_triangle_cycles,7243
amrum_ppf6,bench_lone_status_reads,604
amrum_ppf6,bench_lookahead_16_fetches_ahead,18
amrum_ppf6,bench_lookahead_512_fetches_ahead,514
amrum_ppf6,bench_peak_fetches,256
amrum_ppf6,bench_peak_triangles_per_kcycle,1000
amrum_ppf6,bench_quarter_fetches,7075
amrum_ppf6,bench_quarter_steady_end_ns,44859
amrum_ppf6,bench_quarter_triangles_per_kcycle,250
amrum_ppf6,bench_quarter_warm_end_ns,17461
amrum_ppf6,bench_steady_end_ns,12601
amrum_ppf6,bench_sustained_fetches,7075
amrum_ppf6,bench_sustained_triangles_per_kcycle,939
amrum_ppf6,bench_warm_end_ns,5402
amrum_ppf6,cell_area_um2,21541.2
amrum_ppf6,core_area_um2,71406
amrum_ppf6,die_area_um2,71406
amrum_ppf6,excepted_endpoints,1924
amrum_ppf6,exceptions,11
amrum_ppf6,hold_slack_ns,0.008544
amrum_ppf6,max_delays_ns,0.952
amrum_ppf6,period_ns,0.952
amrum_ppf6,power_mw,113.575
amrum_ppf6,setup_slack_ns,0.011551
amrum_ppf6,synth_cells,114387
amrum_ppf6,timed_endpoints,129253
amrum_ppf6,wire_length_um,1.63667e+06
