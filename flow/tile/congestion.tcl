# Tile global route, for the congestion across the strip
#   run after tile-place, with OUT_DIR and STAGE in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
read_db $out_dir/$stage.odb

global_route -verbose -congestion_report_file $out_dir/${stage}_congestion.rpt
write_guides $out_dir/${stage}.guide
