name,figure,value
mtc_channel,bench_status_reads_refused_after_partition_reset,6
mtc_channel,bench_status_reads_refused_after_ring_reset,6
mtc_channel,bench_status_reads_served_after_partition_reset,18
mtc_channel,bench_status_reads_served_after_ring_reset,18
mtc_channel,bench_tap_commands_per_cycle,2
mtc_channel,cell_area_um2,15739.5
mtc_channel,core_area_um2,21956.3
mtc_channel,die_area_um2,22621.9
mtc_channel,excepted_endpoints,8653
mtc_channel,exceptions,10
mtc_channel,hold_slack_ns,0.005466
mtc_channel,max_delays_ns,12.142
mtc_channel,period_ns,0.714
mtc_channel,power_mw,19.2067
mtc_channel,setup_slack_ns,0.00971
mtc_channel,synth_cells,64511
mtc_channel,timed_endpoints,111080
mtc_channel,wire_length_um,682232
mtc_top,bench_backlog_cycles_per_line,4.615
mtc_top,bench_deferred_starts_ch0,2
mtc_top,bench_deferred_starts_ch1,2
mtc_top,bench_deferred_starts_ch2,2
mtc_top,bench_deferred_starts_ch3,2
mtc_top,bench_drain_cycles_per_line,2
mtc_top,bench_drain_gap_cycles,0
mtc_top,bench_drain_words_per_cycle,2
mtc_top,bench_light_markers,0
mtc_top,bench_light_records_per_word,1.642
mtc_top,bench_lightload_words_per_cycle,0.7255
mtc_top,bench_merge_words_per_cycle,1
mtc_top,bench_partition_status_refused,8
mtc_top,bench_partition_status_refused_after_ring_reset,2
mtc_top,bench_partition_status_served,48
mtc_top,bench_partition_status_served_after_ring_reset,12
mtc_top,bench_preset_load_after_last_write_cycles,2
mtc_top,bench_readout_hold_cycles,2999
mtc_top,bench_solo_link_words_per_cycle,1
mtc_top,bench_solo_throttled_cycles,0
mtc_top,bench_tap_to_ring_cycles,16
mtc_top,bench_tie_pops,630
mtc_top,cell_area_um2,8712.18
mtc_top,core_area_um2,154793
mtc_top,die_area_um2,155601
mtc_top,die_aspect,1.6
mtc_top,excepted_endpoints,1054
mtc_top,exceptions,10
mtc_top,hold_slack_ns,0.006195
mtc_top,max_delays_ns,12.142
mtc_top,period_ns,0.714
mtc_top,power_mw,223.746
mtc_top,setup_slack_ns,0
mtc_top,synth_cells,33094
mtc_top,timed_endpoints,51358
mtc_top,wire_length_um,1.30928e+06
