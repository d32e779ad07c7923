tests/unit/part/part_test_pkg.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/AND2x2_ASAP7_75t_R.v
sim/models/fakeram7_64x256.v
sim/models/fakeram7_128x64.v
sim/models/fakeram_256x128.v
sim/models/fakeregfile_64x64.v
rtl/common/rt_clock_gate.v
rtl/common/rt_rf_64x64.v
rtl/common/rt_sram_64x256.v
rtl/common/rt_sram_128x64.v
rtl/common/rt_sram_256x128.v
rtl/part/rt_lowest64.v
rtl/part/rt_scheduler.v
rtl/part/rt_slot_table.v
rtl/part/rt_step_check.v
rtl/part/rt_ray_store.v
rtl/part/rt_trail_store.v
rtl/part/rt_ray_input.v
rtl/part/rt_update_input.v
rtl/part/rt_child_select.v
rtl/part/rt_result_stage.v
rtl/part/rt_nc_tags.v
rtl/part/rt_nc_state.v
rtl/part/rt_nc_miss_queue.v
rtl/part/rt_nc_waiters.v
rtl/part/rt_nc_hit_queue.v
rtl/part/rt_nc_fill.v
rtl/part/rt_node_cache.v
rtl/part/rt_box_axis.v
rtl/part/rt_box_plane.v
rtl/part/rt_box_lane.v
rtl/part/rt_box_tester.v
rtl/part/rt_part.v
tests/unit/scope/tb_check_scope.sv
