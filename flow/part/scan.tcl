# Partition scan swap, after the floorplan
#   make part-scan, with OUT_DIR in the environment

source flow/part/settings.tcl
source flow/common/design.tcl
source flow/common/scan.tcl

set out_dir $::env(OUT_DIR)
read_asap7_liberty $platform_dir $vt_flavours $sram_masters SS
read_db $out_dir/1_floorplan.odb

# Every flop must have a twin: one left plain would break its chain.
scan_swap scan_en
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        stage_fail "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
global_connect

write_db $out_dir/2_scan.odb
write_def $out_dir/2_scan.def
