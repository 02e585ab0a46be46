run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_slice_synth,synthesis,-0.198,,,,,2557.3
flow_slice_floorplan,floorplan,,,,,,5145.1
flow_slice_place,placement,0.048,0.000,,,,3214.5
flow_slice_groute,global route,-0.040,-0.140,,112 gcell edges (165 tracks),,3241.4
slice_slot_fences,global route,0.032,0.000,,1698 gcell edges (4289 tracks),,3253.0
slice_place_density,placement,0.069,0.000,,,,3265.6
slice_groute_density,global route,0.064,0.000,,61 gcell edges (61 tracks),,3279.4
flow_spine_synth,synthesis,0.260,0.000,,,,1296.1
spine_first_place,placement,0.019,0.000,,,,2344.2
spine_first_place,global route,0.025,0.000,,1808 gcell edges (2318 tracks),,2344.2
spine_second_place,global route,0.016,0.000,,606 gcell edges (806 tracks),,2359.2
spine_second_place_new_slice,placement,0.204,0.000,,,,2484.5
spine_second_place_new_slice,global route,0.204,0.000,,569 gcell edges (608 tracks),,2484.5
spine_nested_turns,placement,0.203,0.000,,,,2361.5
spine_nested_turns,global route,0.202,0.000,,138 gcell edges (139 tracks),,2361.5
slice_groute_vias,global route,0.056,0.000,,3 gcell edges (3 tracks),,3282.0
slice_cts_route,clock tree,0.022,0.000,0.006,,,3461.0
slice_cts_route,global route,0.019,0.000,0.008,3 gcell edges (3 tracks),,3507.0
slice_cts_route,detailed route,0.027,0.000,0.008,,0,3507.0
slice_signoff_first,sign-off,0.032,0.000,0.008,,0,3484.4
spine_scan_turns,placement,0.176,0.000,,,,2708.2
spine_scan_turns,global route,0.176,0.000,,14 gcell edges (14 tracks),,2708.2
spine_clock_tree_provisional,placement,0.176,0.000,,,,2776.2
spine_clock_tree_provisional,global route,0.180,0.000,,10 gcell edges (10 tracks),,2750.3
spine_clock_tree_provisional,clock tree,-0.063,-1.304,0.000,,,2752.7
spine_clock_tree_provisional,global route,-0.042,-0.474,0.001,2 gcell edges (2 tracks),,2894.6
slice_power_grid,placement,0.058,0.000,,,,3247.9
slice_power_grid,clock tree,0.017,0.000,-0.001,,,3479.0
slice_power_grid,global route,0.003,0.000,-0.001,52 gcell edges (52 tracks),,3500.0
slice_power_grid,detailed route,0.022,0.000,0.006,,0,3500.0
slice_signoff_second,sign-off,0.042,0.000,0.004,,0,3477.9
spine_clock_tree,placement,0.184,0.000,,,,2702.1
spine_clock_tree,global route,0.184,0.000,,1 gcell edges (1 tracks),,2709.7
spine_clock_tree,clock tree,-0.007,-0.035,0.000,,,2737.9
spine_clock_tree,global route,0.015,0.000,0.007,1 gcell edges (1 tracks),,2754.0
slice_tracks,global route,,,,30 gcell edges (30 tracks),,
slice_tracks,detailed route,0.018,0.000,0.007,,0,3511.1
slice_signoff_third,sign-off,0.024,0.000,0.007,,0,3488.6
spine_routed,detailed route,,,,,DRT-0073 (8960 pins),
spine_routed,global route,,,,1 gcell edges (1 tracks),,
spine_routed,final,0.0195,0.000,0.0038,,0,2685.2
spine_signoff_first,sign-off,0.073,0.000,0.006,,21040 (V6.S),2441.7
spine_power_grid,global route,,,,1 gcell edges (1 tracks),,
spine_power_grid,final,,,,,0,2702.9
spine_signoff_second,final,0.0514,0.000,0.0098,,0,2791.1
spine_signoff_second,sign-off,0.083,0.000,0.009,,0,2547.6
slice_release_1.0,sign-off,0.024,0.000,0.007,,0,3488.6
spine_release_1.0,sign-off,0.083,0.000,0.009,,0,2547.6
slice_spares_group_roots,final,0.0027,0.000,0.0051,,0,
slice_spares_nearest_leaf,final,0.0168,0.000,0.0082,,0,
slice_release_1.1,final,0.0080,0.000,0.0058,18,0,3581.0
slice_release_1.1,sign-off,0.008,0.000,0.005,,0,3558.1
spine_release_1.1,final,0.0661,0.000,0.0005,2,0,51156.0
spine_release_1.1,sign-off,0.056,0.000,0.007,,0,2452.2
slice_margin_m1,final,0.0179,0.000,0.0064,,,
slice_margin_m2,final,0.0179,0.000,0.0064,,,
slice_margin_m3,final,0.0124,0.000,0.0028,,,3577.0
slice_release_1.1_clean_clone,sign-off,0.008,0.000,0.005,,0,3558.1
spine_release_1.1_clean_clone,sign-off,0.056,0.000,0.007,,0,2452.2
views_trial_t1,final,0.0631,0.000,-0.0006,,,
views_trial_t2,final,0.0515,0.000,0.0101,,,
slice_scan_out_m4,final,0.0144,0.000,0.0061,,,3582
slice_scan_out_m4,sign-off timing,0.0296,0.000,0.0058,,,
slice_hold_m4c,final,0.0144,0.000,0.0084,,,3583
slice_release_1.1_41ef2c6,sign-off,0.0296,0.000,0.0075,,0,3560.0
spine_release_1.1_41ef2c6,sign-off,0.0752,0.000,0.0071,,0,2563.3
spine_chain_ends_s1,final,0.0480,0.000,0.0021,,,
spine_chain_ends_s1,sign-off timing,0.0789,0.000,0.0058,,,
spine_hold_s2,final,0.0482,0.000,-0.0018,,,
spine_tile_hold_f1,final,0.0399,0.000,-0.0007,,,
