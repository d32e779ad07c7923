tests/unit/part/part_test_pkg.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/AND2x2_ASAP7_75t_R.v
sim/models/fakeram7_64x256.v
sim/models/fakeregfile_64x64.v
rtl/common/rt_clock_gate.v
rtl/common/rt_rf_64x64.v
rtl/common/rt_sram_64x256.v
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
rtl/part/rt_part.v
tests/unit/part/standin/rt_node_cache.sv
tests/unit/part/standin/rt_box_tester.sv
tests/unit/part/tb_part.sv
