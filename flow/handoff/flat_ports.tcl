# Port slacks of the routed tile from its own netlist and parasitics, with the partitions
# as their models of the corner, in one mode
#   with TILE_DIR, PART_VIEWS, CORNER, MODE and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/handoff/port_slack.tcl

set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $out_dir

read_asap7_liberty $platform_dir $vt_flavours {} $corner
read_liberty $::env(PART_VIEWS)/${partition_master}_$corner.lib
read_verilog $tile_dir/6_final.v
link_design -no_black_boxes $design_top
read_spef $tile_dir/6_final.spef

set ::clock_tree_built 1
read_sdc_ideal_clock_pins constraints/rt_tile/$mode.sdc $out_dir $clock_pin_slew_ps
set_propagated_clock [all_clocks]

# Slacks as the tile's own timing reads them
write_port_slack $out_dir/flat_${mode}_$corner.tsv {clk hclk}
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_outputs.rpt

# Slacks without common-path credit
# The budgets count from a register inside the tile, so an output path shares most of its
# clock tree with that reference, and the timer credits the common part back (about 80 ps
# at SS). A parent captures in its own registers and gets no such credit, and neither
# does the harness, so this is what the harness is held to.
set sta_crpr_enabled 0
write_port_slack $out_dir/flat_${mode}_${corner}_nocrpr.tsv {clk hclk}
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_nocrpr_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_nocrpr_outputs.rpt
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_nocrpr_inputs_hold.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -digits 1 > $out_dir/flat_${mode}_${corner}_nocrpr_outputs_hold.rpt
