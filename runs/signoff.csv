name,figure,value
rt_part,bench_cycles,7996
rt_part,bench_fills_per_cycle,0.28
rt_part,bench_leaf_share,0.14
rt_part,bench_node_tests_per_cycle,3.984
rt_part,bench_offon_cycles,6081
rt_part,bench_window_end_ns,5762
rt_part,bench_window_start_ns,1439
rt_part,cell_area_um2,6941.16
rt_part,core_area_um2,26719.1
rt_part,die_area_um2,27435.1
rt_part,excepted_endpoints,7698
rt_part,exceptions,5
rt_part,hold_slack_ns,0.015329
rt_part,multicycles,3
rt_part,period_ns,0.909
rt_part,power_mw,33.1118
rt_part,setup_slack_ns,0.033096
rt_part,synth_cells,40799
rt_part,timed_endpoints,47115
rt_part,wire_length_um,398631
rt_tile,bench_cycles,7996
rt_tile,bench_fills_per_cycle,0.28
rt_tile,bench_leaf_share,0.14
rt_tile,bench_node_tests_per_cycle,3.984
rt_tile,bench_offon_cycles,6081
rt_tile,bench_window_end_ns,5762
rt_tile,bench_window_start_ns,1439
rt_tile,cell_area_um2,7224.4
rt_tile,core_area_um2,60040.4
rt_tile,die_area_um2,305350
rt_tile,excepted_endpoints,1984
rt_tile,exceptions,32
rt_tile,hold_slack_ns,0.002127
rt_tile,max_delays_ns,0.909
rt_tile,multicycles,24
rt_tile,period_ns,0.909
rt_tile,power_mw,280.368
rt_tile,setup_slack_ns,0.007483
rt_tile,synth_cells,15288
rt_tile,timed_endpoints,55149
rt_tile,wire_length_um,2.02106e+06
