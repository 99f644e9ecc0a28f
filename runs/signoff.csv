name,figure,value
barwing_cow,bench_alternating_owned_decisions_per_cycle,1
barwing_cow,bench_alternating_redirect_decisions_per_cycle,1
barwing_cow,bench_busy_end_ns,11522
barwing_cow,bench_busy_start_ns,4543.7
barwing_cow,bench_chunk_decisions_per_cycle,1
barwing_cow,bench_command_latency_cycles,7
barwing_cow,bench_copy_beats_per_cycle,1
barwing_cow,bench_half_rate_log_records_per_cycle,0.4746
barwing_cow,bench_idle_end_ns,13968.4
barwing_cow,bench_idle_start_ns,11744.4
barwing_cow,bench_log_drain_records_per_cycle,0.9609
barwing_cow,bench_log_full_decisions_per_cycle,0
barwing_cow,bench_log_full_release_decisions_per_cycle,0.9355
barwing_cow,bench_log_full_release_records_per_cycle,0.9805
barwing_cow,bench_owned_write_read_decisions_per_cycle,1
barwing_cow,bench_redirect_latency_cycles,7
barwing_cow,bench_single_copy_beats_per_cycle,1
barwing_cow,bench_slow_log_decisions_per_cycle,0.25
barwing_cow,bench_slow_memory_copy_beats_per_cycle,1
barwing_cow,bench_stalled_log_decisions_per_cycle,1
barwing_cow,bench_third_rate_log_records_per_cycle,0.334
barwing_cow,bench_waiting_read_decisions_per_cycle,1
barwing_cow,cell_area_um2,9148.19
barwing_cow,core_area_um2,50920.4
barwing_cow,die_area_um2,52970.9
barwing_cow,excepted_endpoints,344
barwing_cow,exceptions,14
barwing_cow,hold_slack_ns,0.009684
barwing_cow,max_delays_ns,11.111
barwing_cow,period_ns,1.111
barwing_cow,power_mw,53.6964
barwing_cow,setup_slack_ns,0.178757
barwing_cow,synth_cells,50389
barwing_cow,timed_endpoints,48566
barwing_cow,wire_length_um,949608
barwing_cow_1ghz,bench_alternating_owned_decisions_per_cycle,1
barwing_cow_1ghz,bench_alternating_redirect_decisions_per_cycle,1
barwing_cow_1ghz,bench_busy_end_ns,10819.5
barwing_cow_1ghz,bench_busy_start_ns,4543.7
barwing_cow_1ghz,bench_chunk_decisions_per_cycle,1
barwing_cow_1ghz,bench_command_latency_cycles,7
barwing_cow_1ghz,bench_copy_beats_per_cycle,1
barwing_cow_1ghz,bench_half_rate_log_records_per_cycle,0.4746
barwing_cow_1ghz,bench_idle_end_ns,13019.5
barwing_cow_1ghz,bench_idle_start_ns,11019.5
barwing_cow_1ghz,bench_log_drain_records_per_cycle,0.9609
barwing_cow_1ghz,bench_log_full_decisions_per_cycle,0
barwing_cow_1ghz,bench_log_full_release_decisions_per_cycle,0.9355
barwing_cow_1ghz,bench_log_full_release_records_per_cycle,0.9805
barwing_cow_1ghz,bench_owned_write_read_decisions_per_cycle,1
barwing_cow_1ghz,bench_redirect_latency_cycles,7
barwing_cow_1ghz,bench_single_copy_beats_per_cycle,1
barwing_cow_1ghz,bench_slow_log_decisions_per_cycle,0.25
barwing_cow_1ghz,bench_slow_memory_copy_beats_per_cycle,1
barwing_cow_1ghz,bench_stalled_log_decisions_per_cycle,1
barwing_cow_1ghz,bench_third_rate_log_records_per_cycle,0.334
barwing_cow_1ghz,bench_waiting_read_decisions_per_cycle,1
barwing_cow_1ghz,cell_area_um2,9148.19
barwing_cow_1ghz,core_area_um2,50920.4
barwing_cow_1ghz,die_area_um2,52970.9
barwing_cow_1ghz,excepted_endpoints,344
barwing_cow_1ghz,exceptions,14
barwing_cow_1ghz,hold_slack_ns,0.009684
barwing_cow_1ghz,max_delays_ns,11
barwing_cow_1ghz,period_ns,1
barwing_cow_1ghz,power_mw,54.5424
barwing_cow_1ghz,setup_slack_ns,0.067757
barwing_cow_1ghz,synth_cells,50389
barwing_cow_1ghz,timed_endpoints,48566
barwing_cow_1ghz,wire_length_um,949608
barwing_cow_eco,bench_alternating_owned_decisions_per_cycle,1
barwing_cow_eco,bench_alternating_redirect_decisions_per_cycle,1
barwing_cow_eco,bench_busy_end_ns,11522
barwing_cow_eco,bench_busy_start_ns,4543.7
barwing_cow_eco,bench_chunk_decisions_per_cycle,1
barwing_cow_eco,bench_command_latency_cycles,7
barwing_cow_eco,bench_copy_beats_per_cycle,1
barwing_cow_eco,bench_half_rate_log_records_per_cycle,0.4746
barwing_cow_eco,bench_idle_end_ns,13968.4
barwing_cow_eco,bench_idle_start_ns,11744.4
barwing_cow_eco,bench_log_drain_records_per_cycle,0.9609
barwing_cow_eco,bench_log_full_decisions_per_cycle,0
barwing_cow_eco,bench_log_full_release_decisions_per_cycle,0.9355
barwing_cow_eco,bench_log_full_release_records_per_cycle,0.9805
barwing_cow_eco,bench_owned_write_read_decisions_per_cycle,1
barwing_cow_eco,bench_redirect_latency_cycles,7
barwing_cow_eco,bench_single_copy_beats_per_cycle,1
barwing_cow_eco,bench_slow_log_decisions_per_cycle,0.25
barwing_cow_eco,bench_slow_memory_copy_beats_per_cycle,1
barwing_cow_eco,bench_stalled_log_decisions_per_cycle,1
barwing_cow_eco,bench_third_rate_log_records_per_cycle,0.334
barwing_cow_eco,bench_waiting_read_decisions_per_cycle,1
barwing_cow_eco,cell_area_um2,9152.03
barwing_cow_eco,core_area_um2,50920.4
barwing_cow_eco,die_area_um2,52970.9
barwing_cow_eco,excepted_endpoints,344
barwing_cow_eco,exceptions,14
barwing_cow_eco,hold_slack_ns,0.010159
barwing_cow_eco,max_delays_ns,11.111
barwing_cow_eco,period_ns,1.111
barwing_cow_eco,power_mw,53.9694
barwing_cow_eco,setup_slack_ns,0.143101
barwing_cow_eco,synth_cells,49927
barwing_cow_eco,timed_endpoints,48566
barwing_cow_eco,wire_length_um,901350
barwing_cow_eco_1ghz,bench_alternating_owned_decisions_per_cycle,1
barwing_cow_eco_1ghz,bench_alternating_redirect_decisions_per_cycle,1
barwing_cow_eco_1ghz,bench_busy_end_ns,10819.5
barwing_cow_eco_1ghz,bench_busy_start_ns,4543.7
barwing_cow_eco_1ghz,bench_chunk_decisions_per_cycle,1
barwing_cow_eco_1ghz,bench_command_latency_cycles,7
barwing_cow_eco_1ghz,bench_copy_beats_per_cycle,1
barwing_cow_eco_1ghz,bench_half_rate_log_records_per_cycle,0.4746
barwing_cow_eco_1ghz,bench_idle_end_ns,13019.5
barwing_cow_eco_1ghz,bench_idle_start_ns,11019.5
barwing_cow_eco_1ghz,bench_log_drain_records_per_cycle,0.9609
barwing_cow_eco_1ghz,bench_log_full_decisions_per_cycle,0
barwing_cow_eco_1ghz,bench_log_full_release_decisions_per_cycle,0.9355
barwing_cow_eco_1ghz,bench_log_full_release_records_per_cycle,0.9805
barwing_cow_eco_1ghz,bench_owned_write_read_decisions_per_cycle,1
barwing_cow_eco_1ghz,bench_redirect_latency_cycles,7
barwing_cow_eco_1ghz,bench_single_copy_beats_per_cycle,1
barwing_cow_eco_1ghz,bench_slow_log_decisions_per_cycle,0.25
barwing_cow_eco_1ghz,bench_slow_memory_copy_beats_per_cycle,1
barwing_cow_eco_1ghz,bench_stalled_log_decisions_per_cycle,1
barwing_cow_eco_1ghz,bench_third_rate_log_records_per_cycle,0.334
barwing_cow_eco_1ghz,bench_waiting_read_decisions_per_cycle,1
barwing_cow_eco_1ghz,cell_area_um2,9152.03
barwing_cow_eco_1ghz,core_area_um2,50920.4
barwing_cow_eco_1ghz,die_area_um2,52970.9
barwing_cow_eco_1ghz,excepted_endpoints,344
barwing_cow_eco_1ghz,exceptions,14
barwing_cow_eco_1ghz,hold_slack_ns,0.010159
barwing_cow_eco_1ghz,max_delays_ns,11
barwing_cow_eco_1ghz,period_ns,1
barwing_cow_eco_1ghz,power_mw,54.8516
barwing_cow_eco_1ghz,setup_slack_ns,0.032101
barwing_cow_eco_1ghz,synth_cells,49927
barwing_cow_eco_1ghz,timed_endpoints,48566
barwing_cow_eco_1ghz,wire_length_um,901350
