# Top port ECO on the routed database: a buffer at the pin of each register-block input
# whose net runs far into the tile, only the changed nets routed again
#   make tile-port-eco, with PART_VIEWS and OUT_DIR in the environment
#
# The tree stage gives a port a buffer only where its net meets something other than a
# buffer, so an input whose first cell is a repair buffer deep in the strip keeps a long
# net right at the pin. The parent's driver then times into that net's resistance, while
# the tile's Liberty model gives the pin one lumped capacitance: at TT the hand-off
# harness read hwdata[1] 6.7 ps better in hold than the flat timing of the routed tile,
# over its 5.6 ps tolerance, and hwdata[0], [12], [24] and scan_in[34] alike
# (tile-route-12f). The register block's inputs are timed against hclk, whose short
# insertion delay leaves them the tolerance's 5 ps floor, and they have over 700 ps of
# setup in hand at SS, so a buffer at the pin costs them nothing that matters. The
# clock-domain inputs, whose tolerance counts 2% of an arrival that includes the tile's
# own insertion delay, and which are short of setup at SS, are left as they are.

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/5_timing.odb
set_asap7_rc $platform_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Register block inputs: the AHB-Lite inputs and the hclk scan chain's input. hclk and
# hresetn have a tree and a synchronizer of their own.
set register_block_inputs {haddr* hwdata* hsel hwrite htrans* hsize* hready scan_in?34?}
# A net whose farthest sink lies more than this from its pin (um) gets the buffer
set port_eco_reach 10.0

# Where every cell stands, to find what the stage changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
set buffered {}
set matched 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set match 0
    foreach pattern $register_block_inputs {
        if {[string match $pattern $name]} {
            set match 1
        }
    }
    if {!$match} {
        continue
    }
    incr matched
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0.0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set reach [expr {max($reach, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
    }
    if {$reach <= $port_eco_reach} {
        continue
    }
    # Port buffers of the tree stage are named port_NAME; these take port_eco_NAME
    set plain [regsub -all {\[([0-9]+)\]} $name {_\1_}]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name port_eco_$plain -net_name port_eco_$plain]
    set_dont_touch $buffer
    # The pin's net and the buffer's own net stay as every port's does
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        set buffer_net [$iterm getNet]
        if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL"} {
            $buffer_net setDoNotTouch 1
        }
    }
    lappend buffered [format "%s %.1f" $name $reach]
}
if {$matched == 0} {
    stage_fail "no port matches the register block's inputs"
}
puts "port eco: $matched register block inputs, [llength $buffered] given a buffer at the pin"
foreach line $buffered {
    puts "port eco: $line um to the farthest sink"
}

# Legalizing: the cells that were there are locked, so that only the new ones move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 2] eq "PLACED"} {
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

# Routing again: every net of a new cell loses its wires and is routed afresh
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "port eco: [llength $changed] cells new, [dict size $nets] nets routed again"
global_route -end_incremental
set report $out_dir/5_ports_drc.rpt
detailed_route -output_drc $report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1 {*}[layout_options route_detail]
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "port eco: $violations routing violations left"
if {$violations > 0} {
    write_stage 5_ports_failed
    first_pass_or_fail "$violations routing violations left after the port ECO"
}
write_stage 5_ports
