name,figure,value
sni_lane,bench_bist_cycles,5138
sni_lane,bench_seg_beats_per_kcycle,1000
sni_lane,bench_sni_latency_cycles,20
sni_lane,cell_area_um2,17912.2
sni_lane,core_area_um2,32367.6
sni_lane,die_area_um2,35610
sni_lane,excepted_endpoints,0
sni_lane,exceptions,6
sni_lane,hold_slack_ns,0.009754
sni_lane,period_ns,0.889
sni_lane,power_mw,118.147
sni_lane,setup_slack_ns,0.012392
sni_lane,synth_cells,99087
sni_lane,timed_endpoints,158547
sni_lane,wire_length_um,883718
