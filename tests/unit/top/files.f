rtl/common/rt_clock_gate.v
rtl/common/rt_sync.v
rtl/common/rt_reset_sync.v
sim/models/ICGx1_ASAP7_75t_R.v
rtl/top/rt_clamp.v
rtl/top/rt_rr_arbiter.v
rtl/top/rt_column_merge.v
rtl/top/rt_column_slot.v
rtl/top/rt_half_merge.v
rtl/top/rt_column_control.v
rtl/top/rt_dispatch.v
rtl/top/rt_dispatch_start.v
rtl/top/rt_result_arbiter.v
rtl/top/rt_leaf_arbiter.v
rtl/top/rt_nreq_arbiter.v
rtl/top/rt_update_router.v
rtl/top/rt_fill_path.v
rtl/top/rt_power_seq.v
rtl/top/rt_counters.v
rtl/top/rt_reg_bridge.v
rtl/top/rt_ahb_regs.v
rtl/top/rt_tile.v
tests/unit/top/rt_part_standin.sv
tests/unit/top/tb_rt_tile.sv
