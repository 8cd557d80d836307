name,figure,value
siso_tile,bench_cycles,3319
siso_tile,bench_end_to_end_steps_per_cycle,6.415
siso_tile,bench_stall_latency_cycles,4
siso_tile,bench_steps_per_cycle,7.405
siso_tile,cell_area_um2,3411.4
siso_tile,core_area_um2,5880.46
siso_tile,die_area_um2,5880.46
siso_tile,excepted_endpoints,0
siso_tile,exceptions,2
siso_tile,hold_slack_ns,0.00972
siso_tile,period_ns,1.176
siso_tile,power_mw,6.90562
siso_tile,setup_slack_ns,0.025739
siso_tile,synth_cells,17488
siso_tile,timed_endpoints,19164
siso_tile,wire_length_um,103255
siso_tile_1.1,bench_cycles,3319
siso_tile_1.1,bench_end_to_end_steps_per_cycle,6.415
siso_tile_1.1,bench_stall_latency_cycles,4
siso_tile_1.1,bench_steps_per_cycle,7.405
siso_tile_1.1,cell_area_um2,3411.73
siso_tile_1.1,core_area_um2,5880.46
siso_tile_1.1,die_area_um2,5880.46
siso_tile_1.1,excepted_endpoints,0
siso_tile_1.1,exceptions,2
siso_tile_1.1,hold_slack_ns,0.00972
siso_tile_1.1,period_ns,1.176
siso_tile_1.1,power_mw,6.90262
siso_tile_1.1,setup_slack_ns,0.02574
siso_tile_1.1,synth_cells,17466
siso_tile_1.1,timed_endpoints,19164
siso_tile_1.1,wire_length_um,103263
siso_tile_1ghz,bench_cycles,3328
siso_tile_1ghz,bench_end_to_end_steps_per_cycle,6.4
siso_tile_1ghz,bench_stall_latency_cycles,4
siso_tile_1ghz,bench_steps_per_cycle,7.385
siso_tile_1ghz,cell_area_um2,3687.92
siso_tile_1ghz,core_area_um2,6378.81
siso_tile_1ghz,die_area_um2,6378.81
siso_tile_1ghz,excepted_endpoints,0
siso_tile_1ghz,exceptions,2
siso_tile_1ghz,hold_slack_ns,0.009836
siso_tile_1ghz,period_ns,1
siso_tile_1ghz,power_mw,9.28062
siso_tile_1ghz,setup_slack_ns,0.034176
siso_tile_1ghz,synth_cells,19162
siso_tile_1ghz,timed_endpoints,21440
siso_tile_1ghz,wire_length_um,115626
siso_tile_2.1,bench_cycles,3328
siso_tile_2.1,bench_end_to_end_steps_per_cycle,6.4
siso_tile_2.1,bench_stall_latency_cycles,4
siso_tile_2.1,bench_steps_per_cycle,7.385
siso_tile_2.1,cell_area_um2,3687.92
siso_tile_2.1,core_area_um2,6378.81
siso_tile_2.1,die_area_um2,6378.81
siso_tile_2.1,excepted_endpoints,0
siso_tile_2.1,exceptions,2
siso_tile_2.1,hold_slack_ns,0.009836
siso_tile_2.1,period_ns,1
siso_tile_2.1,power_mw,9.28018
siso_tile_2.1,setup_slack_ns,0.034176
siso_tile_2.1,synth_cells,19068
siso_tile_2.1,timed_endpoints,21440
siso_tile_2.1,wire_length_um,115753
siso_tile_2.2,bench_cycles,3327
siso_tile_2.2,bench_end_to_end_steps_per_cycle,6.402
siso_tile_2.2,bench_stall_latency_cycles,4
siso_tile_2.2,bench_steps_per_cycle,7.387
siso_tile_2.2,cell_area_um2,3560.07
siso_tile_2.2,core_area_um2,6104.72
siso_tile_2.2,die_area_um2,6104.72
siso_tile_2.2,excepted_endpoints,0
siso_tile_2.2,exceptions,2
siso_tile_2.2,hold_slack_ns,0.007345
siso_tile_2.2,period_ns,1
siso_tile_2.2,power_mw,8.31834
siso_tile_2.2,setup_slack_ns,0.020332
siso_tile_2.2,synth_cells,18815
siso_tile_2.2,timed_endpoints,19260
siso_tile_2.2,wire_length_um,109315
siso_tile_3.0,bench_cycles,3327
siso_tile_3.0,bench_end_to_end_steps_per_cycle,6.402
siso_tile_3.0,bench_stall_latency_cycles,4
siso_tile_3.0,bench_steps_per_cycle,7.387
siso_tile_3.0,cell_area_um2,3572.11
siso_tile_3.0,core_area_um2,6104.72
siso_tile_3.0,die_area_um2,6104.72
siso_tile_3.0,excepted_endpoints,0
siso_tile_3.0,exceptions,2
siso_tile_3.0,hold_slack_ns,0.008959
siso_tile_3.0,period_ns,1
siso_tile_3.0,power_mw,8.23297
siso_tile_3.0,setup_slack_ns,0.017843
siso_tile_3.0,synth_cells,18873
siso_tile_3.0,timed_endpoints,19260
siso_tile_3.0,wire_length_um,110627
siso_top,bench_cycles,3319
siso_top,bench_end_to_end_steps_per_cycle,6.415
siso_top,bench_stall_latency_cycles,4
siso_top,bench_steps_per_cycle,7.405
siso_top,cell_area_um2,4632.63
siso_top,core_area_um2,102101
siso_top,die_area_um2,103532
siso_top,excepted_endpoints,1236
siso_top,exceptions,14
siso_top,hold_slack_ns,0.010251
siso_top,max_delays_ns,11.176
siso_top,period_ns,1.176
siso_top,power_mw,106.663
siso_top,setup_slack_ns,0.058187
siso_top,synth_cells,13899
siso_top,timed_endpoints,34230
siso_top,wire_length_um,582054
siso_top_1.1,bench_cycles,3319
siso_top_1.1,bench_end_to_end_steps_per_cycle,6.415
siso_top_1.1,bench_stall_latency_cycles,4
siso_top_1.1,bench_steps_per_cycle,7.405
siso_top_1.1,cell_area_um2,4632.63
siso_top_1.1,core_area_um2,102101
siso_top_1.1,die_area_um2,103532
siso_top_1.1,excepted_endpoints,1236
siso_top_1.1,exceptions,14
siso_top_1.1,hold_slack_ns,0.010251
siso_top_1.1,max_delays_ns,11.176
siso_top_1.1,period_ns,1.176
siso_top_1.1,power_mw,106.602
siso_top_1.1,setup_slack_ns,0.058187
siso_top_1.1,synth_cells,13899
siso_top_1.1,timed_endpoints,34230
siso_top_1.1,wire_length_um,582054
siso_top_1ghz,bench_cycles,3328
siso_top_1ghz,bench_end_to_end_steps_per_cycle,6.4
siso_top_1ghz,bench_stall_latency_cycles,4
siso_top_1ghz,bench_steps_per_cycle,7.385
siso_top_1ghz,cell_area_um2,4537.46
siso_top_1ghz,core_area_um2,102101
siso_top_1ghz,die_area_um2,103532
siso_top_1ghz,excepted_endpoints,1236
siso_top_1ghz,exceptions,14
siso_top_1ghz,hold_slack_ns,0.008563
siso_top_1ghz,max_delays_ns,11
siso_top_1ghz,period_ns,1
siso_top_1ghz,power_mw,130.432
siso_top_1ghz,setup_slack_ns,0.073113
siso_top_1ghz,synth_cells,13901
siso_top_1ghz,timed_endpoints,34230
siso_top_1ghz,wire_length_um,631509
siso_top_2.1,bench_cycles,3328
siso_top_2.1,bench_end_to_end_steps_per_cycle,6.4
siso_top_2.1,bench_stall_latency_cycles,4
siso_top_2.1,bench_steps_per_cycle,7.385
siso_top_2.1,cell_area_um2,4537.46
siso_top_2.1,core_area_um2,102101
siso_top_2.1,die_area_um2,103532
siso_top_2.1,excepted_endpoints,1236
siso_top_2.1,exceptions,14
siso_top_2.1,hold_slack_ns,0.009182
siso_top_2.1,max_delays_ns,11
siso_top_2.1,period_ns,1
siso_top_2.1,power_mw,130.438
siso_top_2.1,setup_slack_ns,0.07335
siso_top_2.1,synth_cells,13915
siso_top_2.1,timed_endpoints,34230
siso_top_2.1,wire_length_um,631663
siso_top_2.2,bench_cycles,3327
siso_top_2.2,bench_end_to_end_steps_per_cycle,6.402
siso_top_2.2,bench_stall_latency_cycles,4
siso_top_2.2,bench_steps_per_cycle,7.387
siso_top_2.2,cell_area_um2,4468.68
siso_top_2.2,core_area_um2,102101
siso_top_2.2,die_area_um2,103532
siso_top_2.2,excepted_endpoints,1236
siso_top_2.2,exceptions,14
siso_top_2.2,hold_slack_ns,0.008946
siso_top_2.2,max_delays_ns,11
siso_top_2.2,period_ns,1
siso_top_2.2,power_mw,122.974
siso_top_2.2,setup_slack_ns,0.063857
siso_top_2.2,synth_cells,13915
siso_top_2.2,timed_endpoints,34230
siso_top_2.2,wire_length_um,589936
siso_top_3.0,bench_cycles,3327
siso_top_3.0,bench_end_to_end_steps_per_cycle,6.402
siso_top_3.0,bench_stall_latency_cycles,4
siso_top_3.0,bench_steps_per_cycle,7.387
siso_top_3.0,cell_area_um2,5151.16
siso_top_3.0,core_area_um2,94521.6
siso_top_3.0,die_area_um2,95912.5
siso_top_3.0,excepted_endpoints,1240
siso_top_3.0,exceptions,14
siso_top_3.0,hold_slack_ns,0.009814
siso_top_3.0,max_delays_ns,11
siso_top_3.0,period_ns,1
siso_top_3.0,power_mw,123.221
siso_top_3.0,setup_slack_ns,0.063561
siso_top_3.0,synth_cells,14808
siso_top_3.0,timed_endpoints,35434
siso_top_3.0,wire_length_um,722970
