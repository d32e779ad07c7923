rtl/common/rt_sram_128x64.v
rtl/common/rt_sram_256x128.v
rtl/common/rt_clock_gate.v
sim/models/fakeram7_128x64.v
sim/models/fakeram_256x128.v
sim/models/ICGx1_ASAP7_75t_R.v
rtl/part/rt_nc_tags.v
rtl/part/rt_nc_state.v
rtl/part/rt_nc_miss_queue.v
rtl/part/rt_nc_waiters.v
rtl/part/rt_nc_hit_queue.v
rtl/part/rt_nc_fill.v
rtl/part/rt_node_cache.v
tests/unit/node_cache/tb_node_cache.sv
