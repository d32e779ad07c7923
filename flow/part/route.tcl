# Partition routing: global route, repair on its wires, antennas, detailed route
#   make part-route, with OUT_DIR in the environment

source flow/part/settings.tcl
source flow/common/design.tcl
source flow/part/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/4_cts.odb
set_asap7_rc $platform_dir
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Global route
# Signals and clocks on M2 to M6. global_route stops the stage on overflow, and the
# congestion report tells where.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -guide_file $out_dir/5_route.guide \
    -congestion_report_file $out_dir/5_route_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -verbose
write_stage 5_1_grt

# Repair on global-route wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
puts "route: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

# Port buffers
# Every port must meet a buffer or an inverter, not logic. After the repairs, an input
# whose net still reaches a gate, or an output that a gate drives, gets a buffer at the
# port. Done before the repairs, this buffered 910 ports, most of which the hold cells
# cover later.
set port_buffers 0
set output_resized 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk"} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] != $input && ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set bare 1
        }
    }
    set name port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    if {$input} {
        if {$bare} {
            insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $name -net_name $name
            incr port_buffers
        }
        continue
    }
    # An output: a buffer that drives it alone is resized to the output cell, anything
    # else gets the output cell in front of the port.
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] == 1 && $loads == 0 && [regexp {^BUF} [[$driver getMaster] getName]]} {
        if {[[$driver getMaster] getName] ne $output_buffer_cell} {
            $driver swapMaster [[ord::get_db] findMaster $output_buffer_cell]
            incr output_resized
        }
    } else {
        insert_buffer -buffer_cell $output_buffer_cell -net [$net getName] -buffer_name $name -net_name $name
        incr port_buffers
    }
}
puts "route: $port_buffers ports given a buffer, $output_resized output buffers resized to $output_buffer_cell"

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out_dir/5_route_congestion_repair.rpt

# Timing before the detailed route
# Detailed routing only starts with setup and hold nearly met at both corners.
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "route: at global route setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
write_stage 5_2_grt_repair
if {$setup_wns < $route_setup_floor || $hold_wns < $route_hold_floor} {
    stage_fail [format "timing too far from closure to route: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}

# Antennas
# The kit's technology LEF has no antenna rules and its library no diode cell, so
# antennas are only checked, here and after the detailed route, and a violation stops
# the stage.
set antennas [check_antennas -report_file $out_dir/5_route_antenna.rpt]
if {$antennas > 0} {
    stage_fail "$antennas antenna violations on the global routes"
}

# Detailed route
detailed_route -output_drc $out_dir/5_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set report [open $out_dir/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $violations violations left after detailed routing"
set antennas [check_antennas -report_file $out_dir/5_route_antenna_final.rpt]
if {$violations > 0 || $antennas > 0} {
    write_stage 5_route_failed
    stage_fail "$violations routing violations and $antennas antenna violations left"
}
write_stage 5_route
