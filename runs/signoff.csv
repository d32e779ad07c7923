name,figure,value
rt_part,bench_cycles,8119
rt_part,bench_leaf_share,0.113
rt_part,bench_node_tests_per_cycle,3.996
rt_part,bench_offon_cycles,6051
rt_part,bench_window_end_ns,5994
rt_part,bench_window_start_ns,1549
rt_part,cell_area_um2,6654.56
rt_part,core_area_um2,26711.3
rt_part,die_area_um2,27427.2
rt_part,excepted_endpoints,0
rt_part,exceptions,3
rt_part,hold_slack_ns,0.006647
rt_part,period_ns,0.909
rt_part,power_mw,32.9183
rt_part,setup_slack_ns,0.016458
rt_part,synth_cells,40522
rt_part,timed_endpoints,47115
rt_part,wire_length_um,401135
