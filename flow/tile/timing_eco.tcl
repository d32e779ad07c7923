# Top timing ECO on the routed database: slew, setup and hold repaired on the extracted
# wires, SLVT allowed, and only the nets that changed routed again
#   make tile-timing-eco, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/5_eco.odb
set_asap7_rc $platform_dir
foreach corner [dict keys $corners] {
    read_spef -corner $corner $out_dir/5_eco.spef
}
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
keep_partition_outputs
# Every port keeps the buffer it meets; left free, the repairs moved leaf_ready's
# loads off its port buffer (run tile_q1 on tile-route-6).
set_dont_touch [get_nets -of_objects [all_inputs]]
set_dont_touch [get_nets -of_objects [all_outputs]]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

proc slacks {label} {
    puts [format "timing eco: %s setup %.1f ps (TNS %.1f ps), hold %.1f ps at FF, %d slew and %d load misses" \
        $label [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
slacks before

# Where every cell stands, to find what the repairs changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repairs
# Slew and load first, on the extracted wires that the global routes had underrated,
# with a margin for the sign-off command's parasitics, under which the worst partition
# input read 573 ps where ours read 485 (tile-route-6); then setup with SLVT offered,
# then hold with the delay cells free.
global_route -start_incremental
set_dont_use $base_dont_use
repair_design -slew_margin $timing_eco_slew_margin
repair_timing -setup -setup_margin $timing_eco_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells

# Legalizing
# The cells that no repair touched are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        lappend changed $inst
    } elseif {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose
global_connect

# Routing again
# Every net of a new, resized or moved cell loses its wires and is routed afresh.
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 0
    if {![dict exists $before $name]} {
        set moved 1
    } else {
        lassign [dict get $before $name] master location
        set moved [expr {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location}]
    }
    if {!$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "timing eco: [llength $changed] cells new, resized or moved, wires of $rerouted nets taken out"
bound_length [far_partition_nets] $far_net_margin
global_route -end_incremental
detailed_route -output_drc $out_dir/5_timing_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1 {*}[layout_options route_detail]
set report [open $out_dir/5_timing_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "timing eco: $violations routing violations left"
if {$violations > 0} {
    write_stage 5_timing_failed
    first_pass_or_fail "$violations routing violations left after the timing ECO"
}
write_stage 5_timing
