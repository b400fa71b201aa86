run,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,utilization %,commit
slice_r01a_synth_requant2,dwc_slice,synthesis,n/a,n/a,n/a,n/a,n/a,3962.7,n/a,uncommitted
slice_r01b_synth_requant1,dwc_slice,synthesis,n/a,n/a,n/a,n/a,n/a,3472.5,n/a,uncommitted
slice_r02_floorplan_slivers,dwc_slice,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
slice_r03a_place_first,dwc_slice,placement,-0.074,-6.316,-0.008,n/a,n/a,4581,52.0,uncommitted
slice_r03b_place_repair,dwc_slice,placement,-0.032,-0.545,-0.005,n/a,n/a,4594,52.0,uncommitted
slice_r04a_place_requant1_wide,dwc_slice,placement,-0.010,-0.030,-0.004,n/a,n/a,3906,47.1,uncommitted
slice_r04b_place_derived,dwc_slice,placement,-0.012,-0.042,-0.005,0,n/a,3930,51.9,uncommitted
slice_r03c_place_derived_sdc,dwc_slice,placement,-0.007,-0.025,-0.006,0,n/a,3905,51.7,uncommitted
top_r01_constraints,both,early sign-off (sdc),n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top_r02a_synth_requant2,tracery_dwc,synthesis,n/a,n/a,n/a,n/a,n/a,2410.3,n/a,uncommitted
top_r02b_synth_requant1,tracery_dwc,synthesis,n/a,n/a,n/a,n/a,n/a,2081.7,n/a,uncommitted
top_r02c_floorplan,tracery_dwc,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top_r03a_place_first,tracery_dwc,placement,-0.050,-0.050,-0.013,0,n/a,n/a,n/a,uncommitted
top_r03b_place_test_pins_free,tracery_dwc,global placement (RSZ-2008),n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top_r03c_place_tree_legalize,tracery_dwc,detailed placement (DPL-0036),n/a,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
top_r03d_place_test_trees,tracery_dwc,placement,0.009,0.000,-0.013,0,n/a,2463.6,63.4,uncommitted
slice_r03d_place_pin_groups,dwc_slice,placement,-0.003,-0.010,-0.004,0,n/a,3905,51.7,uncommitted
top_r03e_place_new_slice_views,tracery_dwc,placement,-0.014,-0.014,-0.014,n/a,n/a,2455.2,63.4,uncommitted
slice_r05_first_route,dwc_slice,signoff (routed),-0.004,-0.004,-0.002,0,0,4246.5,54.4,584a1e4
slice_r06_port_buffers_wide_straps,dwc_slice,signoff (routed),0.006,0.000,0.004,0,12,4249.1,54.4,014785e
top_r04_first_route,tracery_dwc,detailed routing (stopped at 93 markers),0.022,0.000,0.010,0,93,n/a,n/a,014785e
slice_r07_m7_640,dwc_slice,signoff (routed),0.006,0.000,0.004,0,0,4249.1,54.4,845d93c
top_r05_first_signoff,tracery_dwc,signoff (routed),0.016,0.000,-0.005,0,6,2962.1,64.0,845d93c
slice_r08a_icgx4,dwc_slice,global routing (stopped in detailed routing),-0.032,n/a,0.015,0,n/a,n/a,n/a,2c715f1
slice_r08_gated_memory_clocks,dwc_slice,signoff (routed),0.001,0.000,0.007,0,0,4260.5,n/a,c0e43cb
top_r06a_fork_delay,tracery_dwc,clock tree (stopped: fork delayed by 87 ps),n/a,n/a,n/a,n/a,n/a,n/a,n/a,686d689
top_r06b_oom,tracery_dwc,detailed routing (killed: out of memory),0.015,0.000,0.015,0,n/a,n/a,n/a,b7f2b65
top_r06_gated_grid_trunk,tracery_dwc,signoff (routed),0.012,0.000,0.000,0,0,2999.1,n/a,b7f2b65
slice_eco_r01_kit_update,dwc_slice,kit-update ECO (routed),-0.002,-0.002,0.011,0,0,n/a,n/a,6ab584b
top_eco_r01_kit_update,tracery_dwc,kit-update ECO (routed; not judged),0.016,0.000,0.005,0,0,n/a,n/a,6ab584b
slice_r08_signoff_repeat,dwc_slice,signoff (routed; SIGNOFF PASS),0.001,0.000,0.007,0,0,4260.5,n/a,6dd9a81
slice_eco_r02_margin,dwc_slice,kit-update ECO (routed),-0.002,-0.002,0.011,0,0,n/a,n/a,6dd9a81
slice_eco_r03_memory_clock,dwc_slice,kit-update ECO signoff (routed; SIGNOFF PASS),0.003,0.000,0.009,0,0,4260.5,n/a,bdcbde3
top_r07_halo_trunk_gates,tracery_dwc,signoff (routed),0.019,0.000,0.005,0,0,2956.0,n/a,bdcbde3
top_r08a_channel_blockage,tracery_dwc,placement (stopped: DPL-0033 on channel end caps),n/a,n/a,n/a,n/a,n/a,n/a,n/a,bdcbde3
slice_r09_rebuild,dwc_slice,signoff (routed; SIGNOFF PASS),0.001,0.000,0.007,0,0,4260.5,n/a,853cb85
slice_eco_r04_capture_clocks,dwc_slice,kit-update ECO signoff (routed; SIGNOFF PASS),0.003,0.000,0.009,0,0,4260.8,n/a,6e29271
top_r08_channels_leaves,tracery_dwc,signoff (routed; electrical open),0.002,0.000,0.002,0,0,2978.5,n/a,853cb85
top_repair_r01,tracery_dwc,signoff (routed; lvs, routing, parasitics and electrical open; DRC not finished),0.010,0.000,0.0045,0,n/a,n/a,n/a,134635e
slice_eco_r05_fixed_clock_wires,dwc_slice,kit-update ECO signoff (routed; SIGNOFF PASS),0.003,0.000,0.008,0,0,4260.8,n/a,e0667c0
top_repair_r02,tracery_dwc,signoff (routed; routing failed on 24 M6/M7 spacing marks at the trunk; electrical open on 3 pins; DRC deck and LVS pass),0.007,0.000,0.009,0,24 routing marks (deck 0),n/a,n/a,e0667c0
top_repair_r03,tracery_dwc,detailed route (51st pass; 1 violation left at this record; not judged),n/a,n/a,n/a,0,n/a,n/a,n/a,fa2ae69
slice_r10_rebuild,dwc_slice,signoff (routed; SIGNOFF PASS),0.001,0.000,0.007,0,0,4260.5,n/a,caf6d03
slice_eco_r06_rebuild,dwc_slice,kit-update ECO signoff (routed; SIGNOFF PASS),0.003,0.000,0.008,0,0,4260.8,n/a,662fb89
top_r09_rebuild,tracery_dwc,routed (repair's extraction; not judged),0.002,0.000,0.0005,0,0,n/a,n/a,caf6d03
top_repair_r04,tracery_dwc,signoff (routed; SIGNOFF OPEN on 1 M2 routing mark at the slice edge; 28 passed),0.018,0.000,0.0049,0,1 routing mark (deck 0),2993,n/a,662fb89
top_eco_r02_stopped,tracery_dwc,kit-update ECO detailed route (stopped in its 26th pass with 1 violation; not judged),n/a,n/a,n/a,0,n/a,n/a,n/a,662fb89
top_r10_slice_outline,tracery_dwc,detailed route (running at this record; global route 0 overflow; not judged),n/a,n/a,n/a,0,n/a,n/a,n/a,e1a70ab
slice_r11_clean_build,dwc_slice,signoff (routed; SIGNOFF PASS),0.001,0.000,0.007,0,0,4260.5,n/a,7c7e3e5
slice_eco_r07_clean_build,dwc_slice,kit-update ECO signoff (routed; SIGNOFF PASS),0.003,0.000,0.008,0,0,4260.8,n/a,7c7e3e5
top_r11_clean_build,tracery_dwc,routed (2 router marks at u_slice0's west edge; repair's extraction; not judged),0.012,0.000,-0.0148,0,2 router marks,n/a,n/a,7c7e3e5
top_repair_r05,tracery_dwc,post-route repair (routed; 0 router violations; own extraction: 1 setup miss at SS and 1 slew pin; not judged),-0.018,-0.018,0.0072,0,0,n/a,n/a,b763406
top_repair2_r01,tracery_dwc,post-route repair round 2 (routed; 0 router violations; own extraction; sign-off in README),0.0175,0.000,0.012,0,0,n/a,n/a,539d07d
slice_r12_clean_build,dwc_slice,signoff (routed; SIGNOFF PASS),0.001,0.000,0.007,0,0,4260.5,n/a,337b21b
slice_eco_r08_clean_build,dwc_slice,kit-update ECO signoff (routed; SIGNOFF PASS),0.003,0.000,0.008,0,0,4260.8,n/a,337b21b
top_r12_clean_build,tracery_dwc,routed (2 router marks at u_slice0's west edge as top run 11; repair's extraction; not judged),0.012,0.000,-0.0148,0,2 router marks,n/a,n/a,337b21b
top_repair_r06,tracery_dwc,post-route repair (routed; 0 router violations; own extraction: 1 setup miss at SS and 1 slew pin as top repair run 5; not judged),-0.018,-0.018,0.0072,0,0,n/a,n/a,337b21b
top_repair2_r02,tracery_dwc,post-route repair round 2 (routed; 0 router violations; own extraction as round 2 run 1),0.0175,0.000,0.012,0,0,n/a,n/a,337b21b
top_port_clock_r01,tracery_dwc,port-clock stage (routed; 0 router violations; own extraction; sign-off in README),0.0137,0.000,0.012,0,0,n/a,n/a,337b21b
top_eco_r03,tracery_dwc,kit-update ECO signoff (routed; SIGNOFF FAIL: setup -0.137 ps SS; 1 slew pin; clock slew 60.3 ps TT; IR not run),-0.000137,-0.000137,0.009,0,0,3009.7,n/a,337b21b
top_port_clock_r02,tracery_dwc,port-clock stage with the floor and buffer-move clock steps (routed; 0 router violations; own extraction; sign-off FAIL on one M2 short),0.0200,0.000,0.0117,0,1 short,n/a,n/a,41b62de
top_short_repair_r01,tracery_dwc,short repair in its own session (0 shorts after; sign-off parasitics FAIL: clock_fork_0_net partly open; stopped),n/a,n/a,n/a,0,1 router mark,n/a,n/a,6bffc05
top_short_repair_r02,tracery_dwc,short repair in its own session at five router passes (stopped in its second pass),n/a,n/a,n/a,n/a,n/a,n/a,n/a,16cb084
top_short_repair_r03,tracery_dwc,short repair in its own session at one pass (FAIL: the route changed held clock wires),n/a,n/a,n/a,n/a,n/a,n/a,n/a,26804f4
top_short_repair_r04,tracery_dwc,short repair as a step of the post-route repair with the rule check in the same session (0 shorts after; FAIL: clock_fork_0/Y does not reach all its loads),n/a,n/a,n/a,0,1 router mark,n/a,n/a,a4e7c58
top_short_repair_r05,tracery_dwc,short repair as a step of the post-route repair with the rule check in sessions of its own (0 shorts after; 0 router violations; own extraction),0.0199,0.000,0.0120,0,0,n/a,n/a,3607e1e
top_eco_r04,tracery_dwc,kit-update ECO with the stream and clock slew steps (SIGNOFF FAIL: setup -14.7 ps SS into answer_rdata[2]; clock slew 61.4 ps TT at u_input_reset/stage2),-0.014672,-0.014672,0.002173,0,0,3031.12,n/a,3607e1e
top_eco_round2_r01,tracery_dwc,second ECO round on its own result (SIGNOFF FAIL: 2 shorts on M2 between held clock wires and hold buffers; timing and clocks pass),0.007498,0.000,0.006257,0,2 shorts,n/a,n/a,daa18f1
top_eco_short_repair_r01,tracery_dwc,short repair of the top ECO (FAIL: the legalizer put both moved drivers back on their old sites; 3 shorts after),n/a,n/a,n/a,0,3 shorts,n/a,n/a,546999a
top_eco_short_repair_r02,tracery_dwc,short repair of the top ECO with old sites held (0 shorts after; SIGNOFF PASS),0.007645,0.000,0.006088,0,0,3045.85,n/a,2854f72
release_1_0_slice,dwc_slice,release 1.0 signoff with --release (routed; SIGNOFF PASS; every figure equal to slice run 12),0.001,0.000,0.007,0,0,4260.5,n/a,7af5f7d
release_1_0_slice_eco,dwc_slice,release 1.0 kit-update ECO signoff with --release (routed; SIGNOFF PASS; every figure equal to slice ECO run 8),0.003,0.000,0.008,0,0,4260.8,n/a,7af5f7d
release_1_0_top,tracery_dwc,release 1.0 signoff with --release (routed; SIGNOFF PASS; every figure equal to top short-repair run 5),0.019228,0.000,0.010538,0,0,3027.03,n/a,7af5f7d
release_1_0_top_eco,tracery_dwc,release 1.0 kit-update ECO signoff with --release (routed; SIGNOFF PASS; every figure equal to top ECO short repair run 2),0.007645,0.000,0.006088,0,0,3045.85,n/a,7af5f7d
top_r13_busy_mend,tracery_dwc,routed on the mended event queue (0 router violations; sign-off FAIL on 47 slew pins only; clock report 571.7 ps latest and 101.7 ps skew at SS),0.024183,0.000,0.003842,0,0,2970.44,63.8,107285e
top_repair_r07,tracery_dwc,post-route repair of top run 13 (0 router violations; own extraction: 0 slew pins; not judged),0.0251,0.000,0.0108,0,0,n/a,n/a,107285e
top_port_clock_r03,tracery_dwc,port-clock stage on top repair run 7 (SIGNOFF OPEN: power goal and levels open; every project check passes; 569.6 ps latest and 87.6 ps skew at SS),0.02509,0.000,0.012004,0,0,2981.48,63.9,6129b0a
top_eco_r05,tracery_dwc,kit-update ECO clock stage (make top-eco-clock-final) on top port-clock run 3 (own extraction; not judged),0.0127,0.000,0.0050,0,0,n/a,n/a,6b6d544
top_eco_round2_r02,tracery_dwc,second ECO round on top ECO run 5 (SIGNOFF OPEN: 29 passed, power goal and levels open; no short),0.014152,0.000,0.013908,0,0,2994.09,n/a,5c45e86
