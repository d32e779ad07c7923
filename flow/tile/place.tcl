# Tile global placement: scan swap, a first placement for the chain order, chains
# stitched by location, then timing-driven placement, repair and legalization
#   make tile-place, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/common/scan.tcl

set out_dir $::env(OUT_DIR)
set part_views $::env(PART_VIEWS)
read_asap7_liberty $platform_dir $vt_flavours {} SS
read_liberty $part_views/rt_part_SS.lib
read_db $out_dir/1_floorplan.odb
read_sdc $design_sdc
set_asap7_rc $platform_dir
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*]

# Partition outputs
# An isolated partition's outputs float up to their clamp gates, so no buffer may stand
# between a partition output and its clamp: repair leaves these nets alone.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_part_*] -filter "direction == output"]]

# Scan swap
# The reset synchronizers' flops keep their asynchronous reset and stay off the chains.
scan_swap scan_en
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
        stage_fail "[$inst getName] ($master) has no scan twin"
    }
}
global_connect

# Clamp fences
# Each partition's clamps and clock gate stay in a band at the top of the strip, under
# the partition's column. The net from a partition output to its clamp gets no buffer,
# and a clamp left free was placed up to 490 um from its pin. The legalizer keeps other
# cells out of a fence, so the band is kept low.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top 0
foreach row [$block getRows] {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set band_bottom [expr {$strip_top - round($clamp_band * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
    set part [[$block findInst u_part_$column] getBBox]
    set region [odb::dbRegion_create $block clamps_$column]
    odb::dbBox_create $region [$part xMin] $band_bottom [$part xMax] $strip_top
    set group [odb::dbGroup_create $region clamps_$column]
    set prefixes [list "gen_part\[$column\]." "gen_part\[[expr {$column + 4}]\]."]
    set members 0
    foreach inst [$block getInsts] {
        # Instance names keep their brackets escaped; compare them plain.
        set name [string map {\\ {}} [$inst getName]]
        if {[lsearch -exact $prefixes [string range $name 0 11]] >= 0} {
            $group addInst $inst
            incr members
        }
    }
    puts "fences: column $column, $members clamp and clock gate cells"
}

# First placement, for the chain order
global_placement -density $place_density -skip_initial_place

# Scan chains
# The partitions hold chains 0 to 31; the top's own flops make 32 and 33 on clk and 34
# on hclk.
set chains [scan_stitch [dict create clk {32 33} hclk {34}]]
if {[llength $chains] != 3} {
    stage_fail "[llength $chains] scan chains stitched in the top, not 3"
}

# Timing-driven placement
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Supplies: every cell and partition on the grid, and each net in one piece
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
foreach net {VDD VDD_RT VSS} {
    check_power_grid -net $net
}

write_db $out_dir/2_place.odb
write_def $out_dir/2_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/2_place.v
