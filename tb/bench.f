tb/rt_tb_pkg.sv
tb/rt_tb_dispatcher.sv
tb/rt_tb_prim_unit.sv
tb/rt_tb_l1.sv
tb/rt_tb_regulator.sv
tb/rt_tb_ahb_master.sv
tb/rt_tile_tb.sv
