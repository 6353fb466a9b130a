name,figure,value
mtc_channel,bench_tap_commands_per_cycle,2
mtc_channel,cell_area_um2,15562.1
mtc_channel,core_area_um2,21976.9
mtc_channel,die_area_um2,22642.8
mtc_channel,excepted_endpoints,8650
mtc_channel,exceptions,9
mtc_channel,hold_slack_ns,0.002905
mtc_channel,max_delays_ns,12.142
mtc_channel,period_ns,0.714
mtc_channel,power_mw,19.8235
mtc_channel,setup_slack_ns,0.017118
mtc_channel,synth_cells,65029
mtc_channel,timed_endpoints,111076
mtc_channel,wire_length_um,676699
