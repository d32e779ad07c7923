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

# Clock trunk
# The partitions' clock gates hang on a trunk of our own that reaches them as early as it
# can, and the top's registers on a tap of their own behind it. Left to the tree
# builder with the partitions' insertion delay, one tree balanced both with chains of
# single buffers, 20 cells deep, and the top's registers spread over 300 ps (tile-cts-a).
proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]
}
set west_gates {}
set east_gates {}
set top_gates {}
set top_registers {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {gen_part\\?\[(\d)\\?\]\.u_clock_gate} [$inst getName] -> index]} {
        if {$index % 4 < 2} {
            lappend west_gates $pin
        } else {
            lappend east_gates $pin
        }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend top_gates $pin
    } else {
        lappend top_registers $pin
    }
}
if {[llength $west_gates] != 4 || [llength $east_gates] != 4} {
    stage_fail "found [llength $west_gates] west and [llength $east_gates] east partition clock gates"
}
# The root stands midway between the two partition branches, so that both see the same
# wire: a wire's delay does not scale with the corner as a cell's does.
set west_place [centroid $west_gates]
set east_place [centroid $east_gates]
set port_x [expr {([lindex $west_place 0] + [lindex $east_place 0]) / 2.0}]
set port_y [expr {$strip_top / double($dbu) / 2.0}]
proc trunk_buffer {pins location name} {
    global cts_root_buffer
    set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location $location \
        -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    sta::sta_to_db_inst $buffer
}
set part_west [trunk_buffer $west_gates $west_place clk_part_west]
set part_east [trunk_buffer $east_gates $east_place clk_part_east]
set gate_tap [trunk_buffer $top_gates [list $port_x $port_y] clk_top_gates]
set register_tap [trunk_buffer $top_registers [list $port_x $port_y] clk_top_registers]
# Both of the top's taps hang on one buffer, so that the delay that brings the top's
# registers level with the partitions' stands in front of both, where the clock paths
# of every register-to-register path in the top are shared. Each group had a chain of
# its own (7 to 11 buffers) and the 5% derates on those chains alone asked for 8,276
# hold cells (tile-cts-11).
foreach tap [list $gate_tap $register_tap] {
    $tap setDoNotTouch 0
}
set top_tap [trunk_buffer [list [sta::db_to_sta_pin [$gate_tap findITerm A]] \
    [sta::db_to_sta_pin [$register_tap findITerm A]]] [list $port_x $port_y] clk_top]
foreach tap [list $gate_tap $register_tap] {
    $tap setDoNotTouch 1
}
set root [sta::sta_to_db_inst [insert_buffer -buffer_cell $cts_root_buffer -net clk \
    -location [list $port_x $port_y] -buffer_name clk_root -net_name clk_trunk]]
set_dont_touch [sta::db_inst_to_sta $root]

# The partitions' clock gates drive a BUFx16f each, 50 um away and more: a gate of the
# smallest size took 86 ps to do it at SS.
foreach pin [concat $west_gates $east_gates] {
    [sta::sta_to_db_inst [$pin instance]] swapMaster [[ord::get_db] findMaster $partition_gate_cell]
}

# Trees of the top's taps and of hclk
# Only the listed nets get a tree. The top's own clock gates drive nets that must be
# listed too, or their registers hang on the gate alone.
# ASAP7's wires are slow (M6 at 12 ohm/um), so the trunk to the partitions' gates is
# left to the tree builder too, which puts repeaters on it.
set tree_nets [list hclk]
foreach buffer [list $root $part_west $part_east $gate_tap $register_tap] {
    lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
}
set gated_nets {}
foreach pin $top_gates {
    set gate [sta::sta_to_db_inst [$pin instance]]
    lappend gated_nets [[$gate findITerm GCLK] getNet]
    lappend tree_nets [[lindex $gated_nets end] getName]
}
puts "cts: trees for [llength $tree_nets] nets"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $tree_nets {*}[layout_options cts]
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

# Branches are timed on global routes: on placement estimates the two east partitions
# came out 110 ps later than balanced once routed (tile-cts-b).
global_route -allow_congestion
estimate_parasitics -global_routing

# Branches evened out by hand
# The tree builder balances each tree alone, so the groups of registers behind the
# trunk come out at different times: each partition, the registers behind each of the
# top's clock gates, and the top's ungated registers. Every group that is early gets
# buffers in front of its branch until it lies within a step of the latest group, in
# the mean of its arrivals at SS and FF. Balanced at SS alone, the partitions came out
# level there and 11 to 47 ps after the top's registers at FF (tile-cts-15): their
# branches' wires and the partitions' own trees slow down less from FF to SS than the
# top's cells do.
proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend pins {*}[sink_pins [[$inst findITerm Y] getNet]]
        } else {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}
proc group_mean {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}
set insertion {}
foreach corner {slow fast} {
    set delays [partition_insertion $corner]
    dict set insertion $corner [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
}

# Each group: the pin where its delay goes, and how to find its registers' mean
set groups {}
for {set index 0} {$index < 8} {incr index} {
    set buffer [dict get $partition_buffers $index]
    dict set groups u_part_$index [list [sta::db_to_sta_pin [$buffer findITerm A]] partition $index]
}
foreach net $gated_nets {
    set gate [[$net getFirstOutput] getInst]
    dict set groups [$gate getName] [list [sta::db_to_sta_pin [$gate findITerm CLK]] registers [sink_pins $net]]
}
dict set groups registers [list [sta::db_to_sta_pin [$register_tap findITerm A]] registers \
    [sink_pins [[$register_tap findITerm Y] getNet]]]

proc group_arrival {group} {
    global insertion
    lassign $group head kind sinks
    set sum 0.0
    foreach corner {slow fast} {
        if {$kind eq "partition"} {
            set sum [expr {$sum + [clock_arrival [get_pins u_part_$sinks/clk] $corner] + [dict get $insertion $corner]}]
        } else {
            set sum [expr {$sum + [group_mean $sinks $corner]}]
        }
    }
    expr {$sum / 2.0}
}
proc add_delay {pin name} {
    global partition_clock_delay_cell dbu
    set inst [sta::sta_to_db_inst [$pin instance]]
    set place [$inst getLocation]
    set feed [[sta::sta_to_db_pin $pin] getNet]
    set held [$inst isDoNotTouch]
    set feed_held [$feed isDoNotTouch]
    $inst setDoNotTouch 0
    $feed setDoNotTouch 0
    # The new nets get global routes at once: timed without, a chain of such buffers
    # read short, and after the routes of the next step the partitions came out up to
    # 77 ps later than the top (tile-cts-14).
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell $partition_clock_delay_cell -load_pins [list $pin] \
        -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
        -buffer_name $name -net_name $name]
    $inst setDoNotTouch $held
    $feed setDoNotTouch $feed_held
    set buffer_inst [sta::sta_to_db_inst $buffer]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $buffer_inst
    }
    set_dont_touch $buffer
    global_route -end_incremental
    estimate_parasitics -global_routing
    sta::db_to_sta_pin [$buffer_inst findITerm A]
}
set latest 0.0
dict for {name group} $groups {
    set latest [expr {max($latest, [group_arrival $group])}]
}
set balance_buffers 0

# The top's groups first share a chain in front of their common buffer, up to the one
# that needs the least.
proc least_top_gap {} {
    global groups latest
    set gap ""
    dict for {name group} $groups {
        if {![string match u_part_* $name]} {
            set here [expr {$latest - [group_arrival $group]}]
            set gap [expr {$gap eq "" ? $here : min($gap, $here)}]
        }
    }
    return $gap
}
set head [sta::db_to_sta_pin [$top_tap findITerm A]]
set count 0
while {[least_top_gap] > $partition_clock_step && $count < 40} {
    set head [add_delay $head clock_delay]
    incr count
}
incr balance_buffers $count
puts [format "cts: %d buffers in front of the top's taps, the nearest group %+.1f ps from the latest" \
    $count [expr {-[least_top_gap]}]]
dict for {name group} $groups {
    set head [lindex $group 0]
    set count 0
    while {[group_arrival $group] < $latest - $partition_clock_step && $count < 40} {
        set head [add_delay $head clock_delay]
        incr count
    }
    incr balance_buffers $count
    puts [format "cts: %s %+.1f ps from the latest group, SS and FF mean, %d buffers" $name [expr {[group_arrival $group] - $latest}] $count]
}
puts "cts: $balance_buffers buffers added to even the groups out"
detailed_placement

# The check below and the repairs after it see global routes too, which the timing of
# this stage (4_cts_summary.rpt) is read on.
global_route -allow_congestion
estimate_parasitics -global_routing

# Partitions against the top's registers
# Paths between the strip's column registers and the partitions are one cycle each way,
# so the partitions' registers must be clocked close to the top's.
set worst [clock_balance]
if {$worst > $partition_clock_window} {
    write_stage 4_cts_failed
    first_pass_or_fail [format "partition registers clocked %.1f ps from the top's" $worst]
}

# Slew and load, setup, then hold with the delay cells free, on the global routes
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by design repair"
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
global_route -end_incremental

write_stage 4_cts
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/4_cts.v
