# Top routing ECO: the nets that the detailed route left in violation are routed again
#   make tile-eco, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/5_route.odb
set_asap7_rc $platform_dir
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Rounds of rerouting
# Each round takes the wires off every signal net named in the last violation report
# and routes them again from fresh global routes; the supplies are never touched.
proc violation_report {path} {
    set report [open $path]
    set text [read $report]
    close $report
    return $text
}
set eco_rounds 3
set report $out_dir/5_route_drc.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set text [violation_report $report]
    set violations [regexp -all -line {^\s*violation type} $text]
    puts "eco: round $round starts with $violations violations"
    if {$violations == 0} {
        break
    }
    global_route -start_incremental
    set nets 0
    foreach source [lsort -unique [regexp -all -inline {net:\S+} $text]] {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr nets
        }
    }
    puts "eco: wires of $nets nets taken out"
    global_route -end_incremental
    set report $out_dir/5_eco_drc_$round.rpt
    detailed_route -output_drc $report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -verbose 1 {*}[layout_options route_detail]
}
set violations [regexp -all -line {^\s*violation type} [violation_report $report]]
puts "eco: $violations violations left"
file copy -force $report $out_dir/5_eco_drc.rpt
if {$violations > 0} {
    write_stage 5_eco_failed
    first_pass_or_fail "$violations routing violations left after the ECO"
}
write_stage 5_eco
