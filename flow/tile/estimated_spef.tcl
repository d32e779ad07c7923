# Stand-in parasitics of the unrouted top, from a global route of its database, for
# trials of the flat timing; never for sign-off
#   run with DB (a placed or clock-tree database), SPEF and PART_VIEWS in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

read_asap7_liberty $platform_dir $vt_flavours {} SS
read_liberty $part_views/${partition_master}_SS.lib
read_db $::env(DB)
set_asap7_rc $platform_dir

# Routed as the top's routing stage will route it, with the partition clocks on M7
hold_to_layers [partition_clock_nets] M7-M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(SPEF)
