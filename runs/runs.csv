run,level,source,stage,wns_ps,tns_ps,hold_ps,overflow,router_violations,cells,area_um2,outline_um,record
r01,sni_lane,working tree 04:50 (between b02fb09 and d0b3e88),synth,-744,,,,,119241,19540,,runs/r01_lane_first_synthesis.rst
r02,sni_lane,working tree 05:20,place,-594.4,-2540100,-4.7,,,123968,,289.98 x 136.08,runs/r02_lane_first_placement.rst
r03,sni_lane,working tree 05:40,route,-186.2,-805411,9.4,,0,,,244.9 x 136.1,runs/r03_lane_first_route.rst
r04,panaro_sni,working tree 05:40 (lane views of r03's placement),place,-184.8,-1313,1.9,,,20141,,1082 x 282,runs/r04_top_first_placement.rst
r05,sni_lane,working tree 06:20 (walker with exit tables),place,-40.2,-721.2,0.2,,,102126,17165,251.3 x 136.1,runs/r05_lane_placement_exit_tables.rst
r06,sni_lane,commit ea71b98 (landing script run in a clean clone),place,20.4,0.0,0.2,,,94677,17444,255.2 x 136.08,runs/r06_lane_placement_clean_clone.rst
r07,sni_lane,commit ea71b98 (clean clone),route (failed),,,,global congestion,1493,,,255.2 x 136.08,runs/r07_lane_route_clean_clone.rst
r08,panaro_sni,commit ea71b98 (clean clone; lane views of r06),place,-220.4,-13160,1.9,,,,,1123.1 x 282.4,runs/r08_top_placement_clean_clone.rst
r09,sni_lane,commit 728d163 (landing script in a clean clone),place,32.4,0.0,0.2,,,94991,17470,255.6 x 136.08,runs/r09_landing_check_728d163.rst
r10,sni_lane,commit d3a3cc5 (RTL of 728d163),route,11.1,0.0,9.9,39 edges over adjusted capacity (free tracks),0,,17464,255.6 x 136.08,runs/r10_lane_route_pin_phase.rst
r11,sni_lane,commit 4763a9c (RTL of b16fad5),final,10.4,0.0,9.7,,0,99433,17862,263.3 x 136.08,runs/r11_both_levels_to_gds.rst
r11,panaro_sni,commit 4763a9c (lane views of r11),final,-734.6,-1039734,11.6,,1,,7191,1155.5 x 333.2,runs/r11_both_levels_to_gds.rst
r12,panaro_sni,commit f59defc (lane as r11),final,4.5,0.0,10.5,none,0,23684,,1155.5 x 333.2,runs/r12_top_scan_timing.rst
r13,sni_lane,commit a1c793f,final,6.2,0.0,9.9,,0,98570,,261.36 x 136.08,runs/r13_drain_prefetch.rst
r13,panaro_sni,commit a1c793f (lane views of r13),place,33.0,,,,,23613,,1147.77 x 333.18,runs/r13_drain_prefetch.rst
r14,sni_lane,commit a441da6 (RTL of a1c793f),final,6.2,0.0,9.9,,0,98570,17873,261.36 x 136.08,runs/r14_rebuild_strap_ends.rst
r14,panaro_sni,commit a441da6 (lane views of r14),final (failed),-82.5,-4452.5,11.0,none,20,23613,,1147.77 x 333.18,runs/r14_rebuild_strap_ends.rst
r15,panaro_sni,commit 912b511 (lane views of r14),final,6.4,0.0,10.8,none,0,23613,,1147.77 x 333.18,runs/r15_top_lane_halo.rst
r16,sni_lane,commit 2d36299,final,1.9,0.0,10.3,,0,98594,17845,261.468 x 136.08,runs/r16_workload_fix.rst
r16,panaro_sni,commit 2d36299 (lane views of r16),final,3.4,0.0,11.3,none,0,23212,,1148.202 x 333.18,runs/r16_workload_fix.rst
r17,sni_lane,commit b10f453,final,11.0,0.0,10.4,,0,99097,17905,261.684 x 136.08,runs/r17_record_table_fix.rst
r17,panaro_sni,commit b10f453 (lane views of r17),final,0.6,0.0,8.8,none,0,23026,,1149.066 x 333.18,runs/r17_record_table_fix.rst
r18,sni_lane,commit 9a03183 (lane as r17),final,11.0,0.0,10.4,,0,99097,17905,261.684 x 136.08,runs/r18_shift_balance.rst
r18,panaro_sni,commit 9a03183 (lane views of r18),final,-5.5,-5.5,8.7,none,0,23026,,1149.066 x 333.18,runs/r18_shift_balance.rst
r19,sni_lane,commit a89b08d,final,8.2,0.0,10.0,,0,99097,17912,261.684 x 136.08,runs/r19_lane_macro_straps.rst
r20,panaro_sni,commit 85abd6e (lane of r19),final,-36.9,-502.3,4.8,none,0,,,1149.066 x 333.18,runs/r20_r22_name_stream.rst
r21,panaro_sni,commit 57767c3 (lane of r19),final,2.2,0.0,11.0,none,0,23247,,1149.066 x 333.18,runs/r20_r22_name_stream.rst
r22,panaro_sni,commit 00cdc67 (lane of r19),final,5.3,0.0,11.0,none,0,23247,,1149.066 x 333.18,runs/r20_r22_name_stream.rst
r23,panaro_sni,commit 310beb8 (lane of r19),final,5.3,0.0,11.0,none,0,23247,,1149.066 x 333.18,runs/r20_r22_name_stream.rst
r24,sni_lane,commit 700e7ae,final,15.8,0.0,10.0,,0,99097,17966,149.148 x 239.22,runs/r24_outline.rst
r24,panaro_sni,commit 4e5e44d (lane of r24),final,6.7,0.0,10.3,none,0,23319,6549,698.922 x 436.32,runs/r24_outline.rst
r25,sni_lane,commit d70d176 with CONTEXTS 6,synth,-140.3,-28270.2,,,,95346,17154,,runs/r25_contexts.rst
r25,sni_lane,commit d70d176 (CONTEXTS 8),synth,-78.4,-3155.2,,,,99097,17878,,runs/r25_contexts.rst
r25,sni_lane,commit d70d176 with CONTEXTS 12,synth,-87.3,-202.1,,,,106584,19326,,runs/r25_contexts.rst
r25a,panaro_sni,commit 4554065 (lane of r24),final,5.3,0.0,5.8,,0,23319,7140,698.922 x 436.32,runs/r25_top_boundary.rst
r25b,panaro_sni,commit b55ceaa (lane of r24),final,5.8,0.0,10.5,,0,23319,7086,698.922 x 416.61,runs/r25_top_boundary.rst
r25,sni_lane,commit 2487b4c,final,16.4,0.0,10.2,,0,101028,18036,151.2 x 239.22,runs/r25_register_names.rst
r25,panaro_sni,commit 2487b4c (lane of r25),final,-23.9,-23.9,11.1,,0,23077,6334,707.13 x 436.32,runs/r25_register_names.rst
r26,sni_lane,commit c53f193,final,24.3,0.0,9.5,,0,101028,18013,145.152 x 249.21,runs/r26_integrated.rst
r26,panaro_sni,commit 234b83b (lane of r26),final,6.4,0.0,10.9,,0,24410,7283,682.938 x 426.6,runs/r26_integrated.rst
r28,sni_lane,commit 9a45665,final,23.6,0.0,9.7,,0,101028,18148,145.152 x 249.21,runs/r28_boundary_budget.rst
r28,panaro_sni,commit 9a45665 (lane of r28),final,14.5,0.0,10.1,,0,23170,7160,682.938 x 426.6,runs/r28_boundary_budget.rst
r27,sni_lane,commit 90fd081 (r26's lane built again),final,24.3,0.0,9.5,,0,101028,18013,145.152 x 249.21,runs/r27_signoff.rst
r27,panaro_sni,commit 90fd081 (lane of r27),final,6.3,0.0,10.9,,0,24410,7282,682.938 x 426.6,runs/r27_signoff.rst
r29,panaro_sni,commit 03c552d (lane of r27),final,5.9,0.0,12.4,,0,24410,7499,682.938 x 426.6,runs/r29_top_grid.rst
r30,panaro_sni,commit afaa3f0 (lane of r27),final,6.5,0.0,11.2,,0,24410,7791,682.938 x 426.6,runs/r31_tree_balance.rst
r31,panaro_sni,commit 6f57eed (lane of r27),final,10.4,0.0,9.5,,0,24410,7567,682.938 x 426.6,runs/r31_tree_balance.rst
r32,panaro_sni,commit 3bbe3a5 with a change to flow/panaro_sni/procs.tcl that was not kept (lane of r27),final,5.8,0.0,5.6,,0,24410,7461,682.938 x 426.6,runs/r31_tree_balance.rst
r33,sni_lane,commit 72a6fd9 (layout of r27),release run,31.2,0.0,9.3,,0,101018,18013,145.152 x 249.21,runs/r33_lane_release.rst
r34,sni_lane,commit 278ff94 (a new machine; layout inputs as at 396a955),final,24.0,0.0,9.1,,0,101028,18003,145.152 x 249.21,runs/r34_rebuild_scan_wire.rst
r34,panaro_sni,commit 278ff94 (lane of r34),final,10.4,0.0,9.5,,0,24410,7567,682.938 x 426.6,runs/r34_rebuild_scan_wire.rst
r35,sni_lane,trial 1 at 5855ef4,final,2.9,0.0,10.3,,0,102359,,146.772 x 249.21,runs/r35_repair_trials.rst
r35,panaro_sni,trial 1 at 5855ef4,cts (stopped in route),-29.4,,8.6,,,,8573,,runs/r35_repair_trials.rst
r35,sni_lane,trial 2 at d2e4f62,final,23.3,0.0,9.9,,0,,18330,147.852 x 249.21,runs/r35_repair_trials.rst
r35,panaro_sni,trial 2b at d2e4f62 with the climb stopped below the clock mux,final,-300.4,,5.3,,,31275,,693.738 x 426.6,runs/r35_repair_trials.rst
r35,panaro_sni,trial 2c with the core reset registered by unit,cts (stopped in route),-0.0,-0.0,10.0,,,,8275,693.738 x 426.6,runs/r35_repair_trials.rst
r36,sni_lane,commit d5507fc,final,15.7,0.0,10.3,,0,106072,18618,149.148 x 249.21,runs/r36_release_layout.rst
r36,panaro_sni,commit d5507fc (lane of r36),global route failed (GRT-0116),,,,3150 nets across 3018 tracks,,32490,,698.922 x 426.6,runs/r36_release_layout.rst
r36,panaro_sni,commit d5507fc with a north strip for 1200 wires (lane of r36),final,-18.9,-985.6,5.4,,0,32490,10346,698.922 x 440.37,runs/r36_release_layout.rst
r36,panaro_sni,commit 5e304e7 (lane of r36),final,12.0,0.0,9.6,,0,32433,9885,698.922 x 440.37,runs/r36_release_layout.rst
r37,sni_lane,layout inputs of commit 75b5eb1,final,19.6,0.0,9.7,,0,105936,18613,149.904 x 249.21,runs/r37_rate_latency.rst
r37,panaro_sni,layout inputs of commit 75b5eb1 (lane of r37),final,5.2,0.0,5.1,,0,33512,10768,701.946 x 440.37,runs/r37_rate_latency.rst
r37,panaro_sni,commit d24fb2f (segment inputs' ECO; lane of r37),final,5.2,0.0,5.9,,0,33512,10791,701.946 x 440.37,runs/r37_rate_latency.rst
r39,panaro_sni,commit 1cefc3b (layout r39a; lane of r37),final,5.1,0.0,9.7,,0,33512,10121,701.946 x 440.37,runs/r39_signoff.rst
r39,panaro_sni,commit 0433be9 with the ECO margin at 12 ps and a far source moving the roots (layout r39b; lane of r37),final,8.1,0.0,9.5,,0,33512,10477,701.946 x 440.37,runs/r39_signoff.rst
r39,panaro_sni,commit 0433be9 with the ECO margin at 12 ps and climbing roots moved up (layout r39c; lane of r37),final,11.9,0.0,10.0,,0,33512,9728,701.946 x 440.37,runs/r39_signoff.rst
r39,panaro_sni,commit 40439bd (layout r39d; lane of r37),final,2.9,0.0,10.9,,0,33512,9676,701.946 x 440.37,runs/r39_signoff.rst
