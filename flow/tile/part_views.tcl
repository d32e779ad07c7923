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

# Clock pin
# The placed partition has no clock tree yet, so its clk port carries every register's
# clock pin (1.6 pF). In the model that load stood in front of each partition's clock
# gate in the top, and placement timed the gates' enables for a tree to drive it. A root
# buffer stands in for the partition's own tree here, in this session only; the clock is
# ideal, so the model's arcs do not change.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$clock_net getName] -buffer_name clock_root
estimate_parasitics -placement
write_timing_model -library_name rt_part_$corner -cell_name rt_part $out_dir/rt_part_$corner.lib
