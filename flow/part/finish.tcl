# Partition finish: fillers, final database and netlist
#   make part-finish, with OUT_DIR in the environment

source flow/part/settings.tcl
source flow/common/design.tcl
source flow/part/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/5_route.odb
set_asap7_rc $platform_dir

# Fillers
# Every row gap gets a plain filler: decap cells placed after routing can break spacing
# to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Supplies: every cell on the grid, the grid in one piece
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

# Final database
# Written before any extraction, which drops the router's patches from the design it
# runs on. The timing session after this stage extracts from the saved database.
write_stage 6_final
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$filler_cells] $out_dir/6_final.v
