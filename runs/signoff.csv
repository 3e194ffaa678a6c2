name,figure,value
panaro_sni,bench_bist_cycles,5138
panaro_sni,bench_inorder_beats_per_kcycle,1000
panaro_sni,bench_long_name_beats_per_kcycle,1000
panaro_sni,bench_reorder_beats_per_kcycle,1000
panaro_sni,bench_seg_beats_per_kcycle,1000
panaro_sni,bench_short_flow_beats_per_kcycle,820
panaro_sni,bench_sni_latency_cycles,20
panaro_sni,cell_area_um2,9675.9
panaro_sni,core_area_um2,304200
panaro_sni,die_area_um2,309116
panaro_sni,excepted_endpoints,284
panaro_sni,exceptions,25
panaro_sni,hold_slack_ns,0.010376
panaro_sni,max_delays_ns,2.889
panaro_sni,period_ns,0.889
panaro_sni,power_mw,516.919
panaro_sni,setup_slack_ns,0.00023
panaro_sni,synth_cells,33505
panaro_sni,timed_endpoints,86088
panaro_sni,wire_length_um,1.38267e+06
sni_lane,bench_bist_cycles,5138
sni_lane,bench_inorder_beats_per_kcycle,1000
sni_lane,bench_long_name_beats_per_kcycle,1000
sni_lane,bench_reorder_beats_per_kcycle,1000
sni_lane,bench_seg_beats_per_kcycle,1000
sni_lane,bench_short_flow_beats_per_kcycle,820
sni_lane,bench_sni_latency_cycles,20
sni_lane,cell_area_um2,18612.5
sni_lane,core_area_um2,36927.7
sni_lane,die_area_um2,37357.6
sni_lane,excepted_endpoints,0
sni_lane,exceptions,6
sni_lane,hold_slack_ns,0.009643
sni_lane,period_ns,0.889
sni_lane,power_mw,120.023
sni_lane,setup_slack_ns,0.025383
sni_lane,synth_cells,105926
sni_lane,timed_endpoints,164008
sni_lane,wire_length_um,843751
