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

# Input pin buffers
# Every input but the clock meets a buffer at its pin, fixed there, with the pin's own
# net kept from later repairs. The pin's load seen from the top is then that buffer
# and a short wire: with the first cell placed by its loads, a fill_data pin drove
# 99 um of wire to a hold buffer inside (22 fF), and behind the 160 um M7 run over the
# near partition the far partitions' fill_data pins missed their slew limit by up to
# 89 ps at SS (run rt_tile on tile-route-8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set name pin_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $pin_buffer_cell -net [$net getName] \
        -location [list $x [expr {$core_bottom + 0.1}]] -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    lappend pin_buffers [sta::sta_to_db_inst $buffer]
}
detailed_placement
set farthest 0.0
foreach inst $pin_buffers {
    $inst setPlacementStatus FIRM
    set input [$inst findITerm A]
    set port [lindex [[$input getNet] getBTerms] 0]
    set_dont_touch [get_nets [[$input getNet] getName]]
    set pin_box [$port getBBox]
    set cell_box [$inst getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$cell_box xMin] + [$cell_box xMax]) / 2.0) + \
        abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$cell_box yMin] + [$cell_box yMax]) / 2.0)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: %d input pin buffers, the farthest %.1f um from its pin" [llength $pin_buffers] $farthest]
if {$farthest > $pin_buffer_distance} {
    stage_fail [format "an input pin buffer stands %.1f um from its pin, over %.1f" $farthest $pin_buffer_distance]
}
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
