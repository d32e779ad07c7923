# Top routing: global route on M2 to M7, repair on its wires, detailed route
#   make tile-route, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/4_cts.odb
set_asap7_rc $platform_dir
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
keep_partition_outputs
set block [ord::get_db_block]
hold_to_layers [partition_clock_nets] M7-M7

# The far row's nets, each close to its shortest route
bound_length [far_partition_nets] $far_net_margin

# Global route
# Signals on M2 to M7 and clocks on M5 to M7; M8 and M9 carry the supplies alone. global_route stops
# the stage on overflow, and the congestion report tells where.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -guide_file $out_dir/5_route.guide \
    -congestion_report_file $out_dir/5_route_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -verbose
write_stage 5_1_grt

# Repair on global-route wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[layout_options route_setup]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[layout_options route_hold]
set_dont_use $dont_use_cells
puts "route: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"
detailed_placement
check_placement -verbose
global_connect
# The nets that repair split carry no bound yet.
bound_length [far_partition_nets] $far_net_margin
global_route -end_incremental -congestion_report_file $out_dir/5_route_congestion_repair.rpt

# Timing before the detailed route
# The detailed route only starts with setup and hold nearly met at both corners.
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "route: at global route setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
write_stage 5_2_grt_repair
if {$setup_wns < $route_setup_floor || $hold_wns < $route_hold_floor} {
    set message [format "timing too far from closure to route: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
    first_pass_or_fail $message
}

# Detailed route
detailed_route -output_drc $out_dir/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1 {*}[layout_options route_detail]
set report [open $out_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
# Violations that the detailed router leaves go to the routing ECO stage, which routes
# their nets again and fails if any remain (32 on the trial database of this pass).
puts "route: $violations violations left after detailed routing, for the routing ECO"
write_stage 5_route
