# Tile hand-off views: abstract LEF and a Liberty model of one corner
#   with TILE_DIR, PART_VIEWS, CORNER (SS, TT or FF) and OUT_DIR in the environment
# Each corner has a session of its own: with several loaded, every model gets the slow
# corner's clock-to-output.

source flow/tile/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set part_views $::env(PART_VIEWS)
set corner $::env(CORNER)
file mkdir $out_dir

# The partitions are macros here, timed by their own model of this corner, which covers
# their inside, so no partition parasitics are read.
read_asap7_liberty $platform_dir $vt_flavours {} $corner
read_liberty $part_views/${partition_master}_$corner.lib
read_db $tile_dir/6_final.odb
set_asap7_rc $platform_dir
read_spef $tile_dir/6_final.spef

# Abstract
# Every layer that the tile uses is blocked over its whole outline. The supply pins on
# M9, where the parent lands its bumps, are held to the DEF by the pin check.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
}

# Functional constraints without the input drivers
# write_timing_model counts the driving cell into every input arc, so the model is
# written from a copy of the constraints without set_driving_cell.
set interface_file constraints/rt_tile/interface.sdc
set in [open $interface_file]
set interface [join [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}] \n]
close $in
set in [open constraints/rt_tile/func.sdc]
set text [read $in]
close $in
set view_sdc $out_dir/${design_top}_$corner.sdc
set out [open $view_sdc w]
puts $out [string map [list "source $interface_file" $interface] $text]
close $out

# Model with the built tree: the clock arcs carry the tile's own insertion delay.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out_dir/${design_top}_$corner.lib

