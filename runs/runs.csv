run,level,stage,rtl,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,hold_buffers,record
R01,opu_slice,placement,before integration,190.0,0.0,-8.8,,,21300,3196.4,53.29,,R01_scan_enable_and_supplies.rst
R02,opu_slice,placement,before integration,167.3,0.0,-5.1,,,21409,3249.3,53.76,,R01_scan_enable_and_supplies.rst
R03,opu_geometry,placement,before integration,161.4,0.0,-13.0,,,22596,3762.7,59.87,,
R04,opu_top,placement,before integration,212.9,0.0,3.9,,,15608,2845.0,,,
R05,opu_slice,synthesis,integrated,,,,,,20605,,,,R05_outlines.rst
R06,opu_geometry,synthesis,integrated,,,,,,20561,,,,R05_outlines.rst
R07,opu_top,synthesis,integrated,,,,,,13603,,,,R05_outlines.rst
R08,opu_slice,placement,integrated,173.2,0.0,-2.8,,,21433,3250.3,51.18,,R05_outlines.rst
R09,opu_geometry,placement,integrated,176.2,0.0,-13.5,,,22792,3769.5,50.42,,R05_outlines.rst
R10,opu_top,placement,integrated,198.5,0.0,3.9,,,15670,2848.6,91.86,,R10_top.rst
R11,opu_slice,clock tree,integrated,117.2,0.0,2.8,,,25029,3622.2,54.32,,R11_slice_route.rst
R12,opu_slice,global route,integrated,89.8,0.0,0.4,0,,,,,,R11_slice_route.rst
R13,opu_slice,detailed route (3 of 30 iterations),integrated,,,,,2658,,,,,R11_slice_route.rst
R14,opu_slice,GDS (4 route iterations),integrated,114.5,0.0,-0.0,0,1533,25464,3654.1,54.59,,R11_slice_route.rst
R15,opu_geometry,clock tree,integrated,140.7,0.0,-13.9,,,28103,4383.8,54.21,,R12_geometry_congestion.rst
R16,opu_geometry,global route (failed),integrated,,,,15557,,,,,,R12_geometry_congestion.rst
R17,opu_geometry,global route (failed),integrated,101.7,0.0,-20.8,13230,,,,,,R12_geometry_congestion.rst
R18,opu_top,clock tree (failed),integrated,,,,,,,,,,R13_top_clock_tree.rst
R19,opu_slice,synthesis,LEVELS 3,,,,,,17707,,,,R05_outlines.rst
R20,opu_geometry,synthesis,LEVELS 3,,,,,,19642,,,,R05_outlines.rst
R21,opu_slice,synthesis,LEVELS 5,,,,,,23548,,,,R05_outlines.rst
R22,opu_geometry,synthesis,LEVELS 5,,,,,,21486,,,,R05_outlines.rst
R23,all levels,flat timing (placement estimate),integrated,173.2,0.0,-13.5,,,120593,,,,R05_outlines.rst
R24,opu_slice,final (GDS),integrated,100.1,0.0,0.3,0,12,26717,3696.3,54.95,,R24_pin_access.rst
R25,opu_geometry,global route,integrated,,,,0,,,,,,R25_geometry_floorplan_and_hold.rst
R26,opu_geometry,clock tree (hold repair trial),integrated,123.3,0.0,0.0,,,,,,,R25_geometry_floorplan_and_hold.rst
R27,opu_top,clock tree (trunk trial),integrated,,,,,,,,,,R27_top_trunk.rst
R28,opu_slice,sign-off (PASS),integrated,111.1,0.0,0.2,0,0,26502,3722.3,55.17,,R28_partitions_final.rst
R29,opu_geometry,sign-off (FAIL: clocks),integrated,92.5,0.0,2.1,0,0,30324,4541.5,55.19,,R28_partitions_final.rst
R30,opu_top,clock tree (trunk by strip),integrated,-661.2,,-41.9,,,22199,,,,R30_top_trunk_and_route.rst
R31,opu_geometry,sign-off (OPEN: clocks),integrated,87.7,0.0,1.0,0,0,30164,4506.7,54.97,,R28_partitions_final.rst
R32,opu_top,sign-off (FAIL),integrated,-1343.2,-20248.8,-258.2,29385,25194,23584,3961.0,,,R32_top_final.rst
R35,opu_slice,sign-off (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R35_clean_build.rst
R35,opu_geometry,sign-off (FAIL: slack and slew),integrated,-7.3,-7.3,1.2,0,0,26485,4272.7,50.52,1131,R35_clean_build.rst
R35,opu_top,sign-off (OPEN: markers and hold),integrated,14.0,0.0,-20.2,0,32,20630,3406.5,,1047,R35_clean_build.rst
R36,opu_geometry,routed-wire repair (FAIL: routing),integrated,12.2,0.0,0.3,0,2,26487,4273.0,50.52,1131,R36_geometry_route_repair.rst
R37,opu_geometry,sign-off (PASS),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R37_repairs_and_top.rst
R37,opu_top,detailed route before the repair,integrated,37.4,0.0,-16.9,0,0,20602,,,1181,R37_repairs_and_top.rst
R37,opu_top,sign-off (FAIL: hold; clock slew; LVS),integrated,42.3,0.0,-14.8,0,0,20611,3394.5,,1190,R37_repairs_and_top.rst
R38,opu_slice,sign-off (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R38_top_grid_and_b1.rst
R38,opu_geometry,sign-off (PASS),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R38_top_grid_and_b1.rst
R38,opu_top,detailed route before the repair,integrated,8.8,0.0,-20.6,0,0,21397,,,1409,R38_top_grid_and_b1.rst
R38,opu_top,sign-off before the swaps (FAIL: setup),integrated,-2.9,-7.1,11.8,0,0,21894,3486.7,,1906,R38_top_grid_and_b1.rst
R38,opu_top,sign-off after the swaps (PASS),integrated,16.1,0.0,11.8,0,0,21894,3486.7,,1906,R38_top_grid_and_b1.rst
R38,opu_slice_b1,sign-off (PASS),integrated,136.0,0.0,4.5,0,0,24025,3493.9,51.17,770,R38_top_grid_and_b1.rst
R38,opu_top_b1,route and final report (61 swaps),integrated,18.4,0.0,4.5,0,0,21894,3486.7,,1906,R38_top_grid_and_b1.rst
R38,opu_top_b1,sign-off before the second swap list (FAIL: setup),integrated,-1.1,-2.9,7.4,0,0,21894,3486.7,,1906,R38_top_grid_and_b1.rst
R38,opu_top,sign-off with 127 swaps (PASS),integrated,16.1,0.0,11.8,0,0,21894,3486.7,,1906,R38_top_grid_and_b1.rst
R38,opu_top_b1,sign-off with 127 swaps (PASS),integrated,14.9,0.0,7.4,0,0,21894,3486.7,,1906,R38_top_grid_and_b1.rst
R39,opu_top,sign-off with 150 swaps (PASS),integrated,37.2,0.0,11.8,0,0,21894,3486.7,,1906,R39_flat_timing_and_threads.rst
R39,opu_top_b1,sign-off with 150 swaps (PASS),integrated,26.4,0.0,7.4,0,0,21894,3486.7,,1906,R39_flat_timing_and_threads.rst
R40,opu_geometry,sign-off --release in the clean make signoff (PASS),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R40_clean_release_run.rst
R40,opu_slice,sign-off --release in the clean make signoff (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R40_clean_release_run.rst
R40,opu_top,detailed route before the repair,integrated,17.8,0.0,-6.9,0,0,,,,,R40_clean_release_run.rst
R40,opu_slice_b1,sign-off --release in the clean make signoff (PASS),integrated,136.0,0.0,4.5,0,0,24025,3493.9,51.17,770,R40_clean_release_run.rst
R40,opu_top,final report after 186 swaps (flat timing FAIL by -0.0 ps),integrated,44.5,0.0,-0.4,0,0,21964,3492.1,,,R40_clean_release_run.rst
R40,opu_top,sign-off --release in the clean make signoff (PASS),integrated,23.4,0.0,9.5,0,0,21964,3492.1,,,R40_clean_release_run.rst
R41,opu_geometry,sign-off --release after the repair stage ran again (PASS),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R41_ready_fanout_split.rst
R41,opu_slice,sign-off --release after the repair stage ran again (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R41_ready_fanout_split.rst
R41,opu_slice_b1,sign-off --release (PASS),integrated,136.0,0.0,4.5,0,0,24025,3493.9,51.17,770,R41_ready_fanout_split.rst
R41,opu_top,repair stage: 32 split buffers and 104 hold buffers then full route,integrated,39.3,0.0,2.8,0,0,,,,104,R41_ready_fanout_split.rst
R41,opu_top,final report after 22 swaps (flat timing PASS +14.9 ps),integrated,60.8,0.0,2.8,0,0,22002,3497.2,,,R41_ready_fanout_split.rst
R41,opu_top,sign-off --release (PASS; every own check PASS),integrated,38.6,0.0,9.1,0,0,22002,3497.2,,,R41_ready_fanout_split.rst
R41,opu_top_b1,sign-off --release (FAIL: clock-pin slew 65.3 ps at TT),integrated,26.5,0.0,9.0,0,0,22002,3497.2,,,R41_ready_fanout_split.rst
R43,opu_geometry,sign-off --release from an empty build folder (PASS),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R43_clean_partitions_and_far_sinks.rst
R43,opu_slice,sign-off --release from an empty build folder (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R43_clean_partitions_and_far_sinks.rst
R43,opu_slice_b1,sign-off --release (PASS),integrated,136.0,0.0,4.5,0,0,24025,3493.9,51.17,770,R43_clean_partitions_and_far_sinks.rst
R43,opu_top,sign-off --release after the D20 fix (FAIL: hold at 1 endpoint),integrated,30.8,0.0,-8.1,0,0,21889,3489.5,,477,R43_clean_partitions_and_far_sinks.rst
R44,opu_geometry,sign-off --release on R43's layout (PASS),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R44_delay_cells_for_lane3_ready.rst
R44,opu_slice,sign-off --release on R43's layout (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R44_delay_cells_for_lane3_ready.rst
R44,opu_slice_b1,sign-off --release on R43's layout (PASS),integrated,136.0,0.0,4.5,0,0,24025,3493.9,51.17,770,R44_delay_cells_for_lane3_ready.rst
R44,opu_top,first repair stage with a delay cell: full route then stopped on its wires' names,integrated,-16.5,-219.7,7.1,0,0,,,,477,R44_delay_cells_for_lane3_ready.rst
R44,opu_top,repair stage: delay cell then setup again (3 buffers) then full route,integrated,45.6,0.0,7.4,0,0,,,,477,R44_delay_cells_for_lane3_ready.rst
R44,opu_top,sign-off --release (PASS; every own check PASS),integrated,41.5,0.0,7.5,0,0,21893,3489.8,,477,R44_delay_cells_for_lane3_ready.rst
R44,opu_top_b1,sign-off --release (FAIL: record item alone; clocks pass at 52.8 ps),integrated,54.0,0.0,2.8,0,0,21893,3489.8,,477,R44_delay_cells_for_lane3_ready.rst
R45,opu_top_b1,sign-off --record on R44's layout (PASS; writes the record),integrated,54.0,0.0,2.8,0,0,21893,3489.8,,477,R45_b1_record_and_clean_build.rst
R45,opu_top_b1,sign-off --release on R44's layout (PASS),integrated,54.0,0.0,2.8,0,0,21893,3489.8,,477,R45_b1_record_and_clean_build.rst
R45,opu_geometry,clean make signoff: rebuilt from RTL; sign-off --release (PASS; same DEF as R43),integrated,27.5,0.0,1.3,0,0,26487,4273.0,50.52,1131,R45_b1_record_and_clean_build.rst
R45,opu_slice,clean make signoff: rebuilt from RTL; sign-off --release (PASS; same DEF as R43),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R45_b1_record_and_clean_build.rst
R46,opu_slice,make signoff --record: rebuilt from unchanged RTL; sign-off (PASS; same figures as R45),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_slice_b1,make signoff --record: B1 change on R46's slice; sign-off (PASS),integrated,136.0,0.0,4.5,0,0,,,,,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_geometry,first build from the changed RTL (FAIL: layout check spare share 1.97%; flow hold -0.1 ps),integrated,89.4,0.0,-0.1,0,0,25382,4039.0,49.16,,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_geometry,second build: repair stage route (FAIL: DRT-1231 pin without access after the slew repair),integrated,81.7,0.0,1.4,0,,,,,,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_geometry,third build: full reroute in the repair stage (FAIL: 3 markers at 10 iterations),integrated,,,,0,3,,,,,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_geometry,final flow report: full reroute to 30 iterations; sign-off (FAIL: structure item alone; cmd_drop constant),integrated,99.4,0.0,0.8,0,0,25698,4067.6,49.32,,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_geometry,make signoff --record after the allow entry: sign-off (PASS),integrated,99.4,0.0,0.8,0,0,25698,4067.6,49.32,,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_top,flow: rebuilt from the changed RTL (final; swap pins found again),integrated,43.1,0.0,12.8,0,0,21764,3482.1,,824,R46_duplicates_port_reset_and_flat_hold.rst
R46,opu_top,sign-off --record (FAIL: constrained on 4 endpoints from the constant cmd_drop; levels after an RTL edit; 28 passed),integrated,43.1,0.0,12.8,0,0,21764,3482.1,,824,R46_duplicates_port_reset_and_flat_hold.rst
R47,opu_slice,make signoff --record: sign-off of run R46's layout (PASS),integrated,135.2,0.0,8.2,0,0,,,,,R47_top_with_constant_drop_flag.rst
R47,opu_geometry,make signoff --record: sign-off of run R46's layout (PASS),integrated,99.4,0.0,0.8,0,0,,,,,R47_top_with_constant_drop_flag.rst
R47,opu_slice_b1,make signoff --record: B1 change on R46's slice; sign-off (PASS),integrated,136.0,0.0,4.5,0,0,,,,,R47_top_with_constant_drop_flag.rst
R47,opu_top,flow: rebuilt with the broadcast's constant drop flag (final),integrated,50.3,0.0,8.1,0,0,21685,3471.4,,460,R47_top_with_constant_drop_flag.rst
R47,opu_top,make signoff --record: sign-off (FAIL: constrained on its pending row alone; 29 passed),integrated,38.9,0.0,8.1,0,0,21685,3471.4,,460,R47_top_with_constant_drop_flag.rst
R47,opu_top,sign-off --record after the pending rows were removed (PASS),integrated,38.9,0.0,8.1,0,0,21685,3471.4,,460,R47_top_with_constant_drop_flag.rst
R47,opu_top_b1,make signoff --record: B1 change on R47's top; sign-off (PASS),integrated,45.3,0.0,9.7,0,0,21685,3471.4,,,R47_top_with_constant_drop_flag.rst
R47,opu_slice,make signoff --release: sign-off (PASS),integrated,135.2,0.0,8.2,0,0,,,,,R47_top_with_constant_drop_flag.rst
R47,opu_geometry,make signoff --release: sign-off (PASS),integrated,99.4,0.0,0.8,0,0,,,,,R47_top_with_constant_drop_flag.rst
R47,opu_slice_b1,make signoff --release: sign-off (PASS),integrated,136.0,0.0,4.5,0,0,,,,,R47_top_with_constant_drop_flag.rst
R47,opu_top,make signoff --release: sign-off (PASS),integrated,38.9,0.0,8.1,0,0,21685,3471.4,,460,R47_top_with_constant_drop_flag.rst
R47,opu_top_b1,make signoff --release: sign-off (PASS),integrated,45.3,0.0,9.7,0,0,21685,3471.4,,,R47_top_with_constant_drop_flag.rst
R48,opu_slice,make signoff --record from an empty build folder: built from RTL (the same netlist and DEF as R46); sign-off (PASS),integrated,135.2,0.0,8.2,0,0,24025,3493.9,51.17,770,R48_build_from_empty_folder.rst
R48,opu_geometry,make signoff --record from an empty build folder: built from RTL (the same netlist and DEF as R46); sign-off (PASS),integrated,99.4,0.0,0.8,0,0,25698,4067.6,49.32,,R48_build_from_empty_folder.rst
R48,opu_slice_b1,make signoff --record from an empty build folder: B1 change on R48's slice; sign-off (PASS),integrated,136.0,0.0,4.5,0,0,,,,,R48_build_from_empty_folder.rst
R48,opu_top,flow: built from RTL in an empty build folder (final),integrated,50.7,0.0,8.8,0,0,21664,3469.9,,387,R48_build_from_empty_folder.rst
R48,opu_top,make signoff --record from an empty build folder: sign-off (PASS),integrated,39.9,0.0,8.8,0,0,21664,3469.9,,387,R48_build_from_empty_folder.rst
R48,opu_top_b1,make signoff --record from an empty build folder: B1 change on R48's top; sign-off (PASS),integrated,29.3,0.0,10.2,0,0,21664,3469.9,,,R48_build_from_empty_folder.rst
R48,opu_slice,make signoff --release: sign-off (PASS),integrated,135.2,0.0,8.2,0,0,,,,,R48_build_from_empty_folder.rst
R48,opu_geometry,make signoff --release: sign-off (PASS),integrated,99.4,0.0,0.8,0,0,,,,,R48_build_from_empty_folder.rst
R48,opu_slice_b1,make signoff --release: sign-off (PASS),integrated,136.0,0.0,4.5,0,0,,,,,R48_build_from_empty_folder.rst
R48,opu_top,make signoff --release: sign-off (PASS),integrated,39.9,0.0,8.8,0,0,21664,3469.9,,387,R48_build_from_empty_folder.rst
R48,opu_top_b1,make signoff --release: sign-off (PASS),integrated,29.3,0.0,10.2,0,0,21664,3469.9,,,R48_build_from_empty_folder.rst
