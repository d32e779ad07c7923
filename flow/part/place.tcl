# Partition global placement: a first placement, scan chains stitched by location,
# then timing-driven placement, design repair and legalization
#   make part-place, with OUT_DIR in the environment

source flow/part/settings.tcl
source flow/common/design.tcl
source flow/common/scan.tcl

set out_dir $::env(OUT_DIR)
read_asap7_liberty $platform_dir $vt_flavours $sram_masters SS
read_db $out_dir/2_scan.odb
read_sdc $design_sdc
set_asap7_rc $platform_dir
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*]

# First placement, for the chain order
global_placement -density $place_density -skip_initial_place

# Scan chains
# Four chains on clk, cut into bands from west to east.
set chains [scan_stitch [dict create clk {0 1 2 3}]]
if {[llength $chains] != $scan_chains} {
    stage_fail "[llength $chains] scan chains stitched, not $scan_chains"
}

# Timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
layout_hook place_repair
repair_design
# Setup repair before the tree: the tree and hold repair only lose slack from here.
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Supplies: every cell and SRAM on the grid, and the grid in one piece
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    stage_fail "$open_pins supply pins are on no net"
}
check_power_grid -net VDD_RT
check_power_grid -net VSS

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/3_place.v
