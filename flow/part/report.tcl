# Partition timing at placement, in a session of its own: 5% OCV and the clock
# uncertainty from the SDC, ideal clocks, placement parasitics
#   run after a layout stage, with OUT_DIR and STAGE in the environment

source flow/part/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
read_asap7_liberty $platform_dir $vt_flavours $sram_masters SS
read_db $out_dir/$stage.odb
read_sdc $design_sdc
set_asap7_rc $platform_dir
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $out_dir/${stage}_wns.rpt
report_worst_slack -min -digits 1 >> $out_dir/${stage}_wns.rpt
report_tns -digits 1 >> $out_dir/${stage}_wns.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {fanout cap slew} > $out_dir/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/${stage}_hold.rpt
report_design_area > $out_dir/${stage}_area.rpt
report_cell_usage > $out_dir/${stage}_cells.rpt
check_setup -verbose > $out_dir/${stage}_check_setup.rpt
