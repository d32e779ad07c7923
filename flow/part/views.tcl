# Partition hand-off views: abstract LEF and a Liberty model of one corner
#   make part-views, with PART_DIR, CORNER (SS, TT or FF) and OUT_DIR in the environment
# Each corner has a session of its own: with several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the top.

source flow/part/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set part_dir $::env(PART_DIR)
set corner $::env(CORNER)
file mkdir $out_dir
read_asap7_liberty $platform_dir $vt_flavours $sram_masters $corner
read_db $part_dir/6_final.odb
set_asap7_rc $platform_dir
read_spef $part_dir/6_final.spef

# Abstract
# Every layer that the partition uses (M1 to M6) is blocked over its whole outline, so
# M7 stays free for the top's wires to the far row.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/rt_part.lef
}

# Constraints without the input drivers
# write_timing_model counts the driving cell into every input arc, so the model is
# written from a copy of the constraints without set_driving_cell.
set interface_file constraints/rt_part/interface.sdc
set in [open $interface_file]
set interface [join [lsearch -all -inline -not -regexp [split [read $in] \n] {^\s*set_driving_cell}] \n]
close $in
set in [open $design_sdc]
set text [read $in]
close $in
set view_sdc $out_dir/rt_part_$corner.sdc
set out [open $view_sdc w]
puts $out [string map [list "source $interface_file" $interface] $text]
close $out

# Model with the built tree: the clock arcs carry the partition's own insertion delay.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name rt_part_$corner -cell_name rt_part $out_dir/rt_part_$corner.lib
