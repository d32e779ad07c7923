# Tile timing at placement, in a session for each mode: SS, 5% OCV and the clock
# uncertainty from the SDC, ideal clocks, placement parasitics
#   run after tile-place, with PART_VIEWS, OUT_DIR, STAGE and MODE (impl or func) in the
#   environment

source flow/tile/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set prefix $out_dir/${stage}_$mode
read_asap7_liberty $platform_dir $vt_flavours {} SS
read_liberty $::env(PART_VIEWS)/rt_part_SS.lib
read_db $out_dir/$stage.odb
read_sdc constraints/rt_tile/$mode.sdc
set_asap7_rc $platform_dir
estimate_parasitics -placement

report_worst_slack -max -digits 1 > ${prefix}_wns.rpt
report_worst_slack -min -digits 1 >> ${prefix}_wns.rpt
report_tns -digits 1 >> ${prefix}_wns.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {fanout cap slew} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
check_setup -verbose > ${prefix}_check_setup.rpt

# Every endpoint's worst setup slack, for the split by kind of path
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 -digits 1 > ${prefix}_endpoints.rpt

if {$mode eq "impl"} {
    report_design_area > $out_dir/${stage}_area.rpt
    report_cell_usage > $out_dir/${stage}_cells.rpt
}
