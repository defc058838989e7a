name,figure,value
opu_geometry,bench_tile_cycles,2297
opu_geometry,cell_area_um2,3989.98
opu_geometry,core_area_um2,17178
opu_geometry,die_area_um2,17311.8
opu_geometry,excepted_endpoints,0
opu_geometry,exceptions,4
opu_geometry,hold_slack_ns,0.00079
opu_geometry,period_ns,1
opu_geometry,power_mw,58.6989
opu_geometry,setup_slack_ns,0.099449
opu_geometry,synth_cells,19967
opu_geometry,timed_endpoints,24808
opu_geometry,wire_length_um,193405
opu_slice,bench_tile_cycles,2297
opu_slice,cell_area_um2,3452.92
opu_slice,core_area_um2,12316.3
opu_slice,die_area_um2,12425.2
opu_slice,excepted_endpoints,0
opu_slice,exceptions,4
opu_slice,hold_slack_ns,0.008169
opu_slice,period_ns,1
opu_slice,power_mw,24.1984
opu_slice,setup_slack_ns,0.135226
opu_slice,synth_cells,20681
opu_slice,timed_endpoints,16336
opu_slice,wire_length_um,135696
opu_slice_b1,bench_tile_cycles,2297
opu_slice_b1,cell_area_um2,3452.92
opu_slice_b1,core_area_um2,12316.3
opu_slice_b1,die_area_um2,12425.2
opu_slice_b1,excepted_endpoints,0
opu_slice_b1,exceptions,4
opu_slice_b1,hold_slack_ns,0.004503
opu_slice_b1,period_ns,1
opu_slice_b1,power_mw,24.1942
opu_slice_b1,setup_slack_ns,0.136007
opu_slice_b1,synth_cells,20632
opu_slice_b1,timed_endpoints,16336
opu_slice_b1,wire_length_um,135522
opu_top,bench_tile_cycles,2297
opu_top,cell_area_um2,3407.89
opu_top,core_area_um2,84932.6
opu_top,die_area_um2,85342.7
opu_top,excepted_endpoints,458
opu_top,exceptions,18
opu_top,hold_slack_ns,0.008779
opu_top,max_delays_ns,1
opu_top,period_ns,1
opu_top,power_mw,163.564
opu_top,setup_slack_ns,0.039903
opu_top,synth_cells,13878
opu_top,timed_endpoints,23846
opu_top,wire_length_um,141858
opu_top_b1,bench_tile_cycles,2297
opu_top_b1,cell_area_um2,3407.89
opu_top_b1,core_area_um2,84932.6
opu_top_b1,die_area_um2,85342.7
opu_top_b1,excepted_endpoints,462
opu_top_b1,exceptions,18
opu_top_b1,hold_slack_ns,0.010154
opu_top_b1,max_delays_ns,1
opu_top_b1,period_ns,1
opu_top_b1,power_mw,163.535
opu_top_b1,setup_slack_ns,0.029325
opu_top_b1,synth_cells,13890
opu_top_b1,timed_endpoints,23848
opu_top_b1,wire_length_um,139775
