# Top clock trees, then setup and hold repair at both corners
#   make tile-cts, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/2_place.odb
read_sdc $design_sdc
set_asap7_rc $platform_dir
set_dont_use $dont_use_cells
keep_partition_outputs
set block [ord::get_db_block]

# Port buffers
# Every port that switches must meet a buffer. An input whose net reaches anything but a
# buffer, or an output driven by anything but one, gets a buffer at the port, which later
# repairs keep.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in {clk hclk}} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] != $input && ([$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]])} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
            -buffer_name port_[$bterm getName] -net_name port_[$bterm getName]]
        set_dont_touch $buffer
        incr port_buffers
    }
}
puts "cts: $port_buffers ports given a buffer"

# Partition clock drivers
# A far partition's clock pin is 160 um above its clock gate, over the near partition,
# where no cell can stand. Left to the tree builder, one buffer in the strip drove that
# wire at the default width, and the pin saw a 348 ps slew, over the partition's limit.
# Each partition's clock gate therefore drives a BUFx16f at the strip's top under the
# partition's clock pin, and that buffer drives the pin on wide M7. Both are kept from
# the tree builder, which counts their delay when it balances the tree.
create_ndr -name partition_clock -width $partition_clock_width -spacing $partition_clock_spacing
set dbu [$block getDbUnitsPerMicron]
set strip_top 0
foreach row [$block getRows] {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set partition_buffers {}
for {set index 0} {$index < 8} {incr index} {
    set part [$block findInst u_part_$index]
    set pin_net [[$part findITerm clk] getNet]
    set gate [[$pin_net getFirstOutput] getInst]
    set pin_box [[$part findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$strip_top / double($dbu) - 0.54}]
    set buffer [insert_buffer -buffer_cell $partition_clock_buffer -net [$pin_net getName] \
        -location [list $x $y] -buffer_name part_clock_buffer_$index -net_name part_clock_gate_$index]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    dict set partition_buffers $index $buffer_inst
    if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $buffer_inst
    }
    set clock_net [[[$part findITerm clk] getNet] getName]
    assign_ndr -ndr partition_clock -net $clock_net
    set_dont_touch $buffer
    set_dont_touch [get_nets $clock_net]
}
hold_to_layers [partition_clock_nets] M7-M7
detailed_placement

# Trees of clk and hclk
# The partitions' clock pins are sinks with the insertion delay of their model, so the
# tree reaches them that much before the top's registers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[layout_options cts]
foreach net [partition_clock_nets] {
    assign_ndr -ndr partition_clock -net $net
}
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] tree cells"
detailed_placement
global_connect

# Constraints again with the trees built
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
keep_partition_outputs
estimate_parasitics -placement

# Partition branches evened out by hand
# The tree builder prices the wide M7 wire into a far partition as if it were narrow, so
# it starts the far branches some 50 to 90 ps early at SS. Each branch that arrives
# early gets buffers in front of its partition's clock buffer, one at a time, until it
# lies within partition_clock_step of the top's registers at SS.
proc register_mean {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count}
}
set delays [partition_insertion slow]
set insertion [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
set mean [register_mean slow]
proc partition_offset {index} {
    global insertion mean
    expr {[clock_arrival [get_pins u_part_$index/clk] slow] + $insertion - $mean}
}
set balance_buffers 0
set delay_buffers {}
for {set index 0} {$index < 8} {incr index} {
    set offset [partition_offset $index]
    while {$offset < -$partition_clock_step && $balance_buffers < 64} {
        set partition_buffer [dict get $partition_buffers $index]
        set feed [[$partition_buffer findITerm A] getNet]
        set place [$partition_buffer getLocation]
        set buffer [insert_buffer -buffer_cell $partition_clock_delay_cell -net [$feed getName] \
            -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
            -buffer_name part_clock_delay_$index -net_name part_clock_delay_$index]
        lappend delay_buffers $buffer
        set buffer_inst [sta::sta_to_db_inst $buffer]
        set group [$partition_buffer getGroup]
        if {$group ne "NULL"} {
            $group addInst $buffer_inst
        }
        incr balance_buffers
        estimate_parasitics -placement
        set offset [partition_offset $index]
    }
    puts [format "cts: u_part_%d %+.1f ps from the top's registers at SS" $index $offset]
}
puts "cts: $balance_buffers buffers added to the partition branches"
foreach buffer $delay_buffers {
    set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement

# Partitions against the top's registers
# Paths between the strip's column registers and the partitions are one cycle each way,
# so the partitions' registers must be clocked close to the top's.
set worst [clock_balance]
if {$worst > $partition_clock_window} {
    write_stage 4_cts_failed
    stage_fail [format "partition registers clocked %.1f ps from the top's" $worst]
}

# Setup, then hold with the delay cells free
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin {*}[layout_options cts_setup]
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by setup repair"
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[layout_options cts_hold]
set_dont_use $dont_use_cells
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"

detailed_placement
check_placement -verbose
global_connect

write_stage 4_cts
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/4_cts.v
