# Top finish: fillers, final database and netlist
#   make tile-finish, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/5_parent.odb
set_asap7_rc $platform_dir
set block [ord::get_db_block]

# Names
# The port buffers and their nets were named after their ports, brackets and all. The
# DEF writes such a name unescaped, and a reader of the parasitics then takes it for a
# bus bit and misses the instance, so they get plain names here.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set plain [regsub -all {(port_[A-Za-z_]*)\[([0-9]+)\]} $name {\1_\2_}]
    if {$plain ne $name} {
        $object rename $plain
        incr renamed
    }
}
puts "finish: $renamed port buffers and nets renamed"

# Fillers
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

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
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VDD_RT VSS} {
    check_power_grid -net $net
}

# The timing session after this stage extracts the parasitics from the saved database:
# extraction drops the router's patches from the design it runs on.
write_stage 6_final
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$filler_cells] $out_dir/6_final.v
