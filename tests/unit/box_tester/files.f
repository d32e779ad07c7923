rtl/common/rt_clock_gate.v
sim/models/ICGx1_ASAP7_75t_R.v
rtl/part/rt_box_axis.v
rtl/part/rt_box_plane.v
rtl/part/rt_box_lane.v
rtl/part/rt_box_tester.v
tests/unit/box_tester/tb_box_tester.sv
