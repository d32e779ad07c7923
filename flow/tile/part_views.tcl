# Partition views for the top: abstract LEF and a Liberty timing model of one corner
#   make tile-part-views, with PART_DB, CORNER (SS, TT or FF) and OUT_DIR in the environment
# Each corner has a session of its own: with several loaded, every model would get the
# slow corner's clock-to-output.

source flow/part/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
file mkdir $out_dir
read_asap7_liberty $platform_dir $vt_flavours $sram_masters $corner
read_db $::env(PART_DB)

# Abstract
# The partition routes on M1 to M6, so those layers are blocked over its whole outline
# and M7 stays free for the top's wires to the far row.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/rt_part.lef
}

# Timing model
# The partition's constraints with the input drivers left out: the model would otherwise
# carry the driving buffer's delay into every input arc.
set view_sdc $out_dir/rt_part_view_$corner.sdc
set in [open $design_sdc]
set text [read $in]
close $in
set interface_file constraints/rt_part/interface.sdc
set in [open $interface_file]
set interface [read $in]
close $in
set interface [join [lsearch -all -inline -not -regexp [split $interface \n] {^\s*set_driving_cell}] \n]
set out [open $view_sdc w]
puts $out [string map [list "source $interface_file" $interface] $text]
close $out

read_sdc $view_sdc
set_asap7_rc $platform_dir
estimate_parasitics -placement
write_timing_model -library_name rt_part_$corner -cell_name rt_part $out_dir/rt_part_$corner.lib
