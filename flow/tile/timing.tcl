# Top timing after the clock tree, in a session of its own: both corners, propagated
# clocks, and placement estimates or extracted wires
#   run after a back-end stage, with PART_VIEWS, OUT_DIR, STAGE and PARASITICS
#   (placement, global or extracted) in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl

set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
read_corners
read_db $out_dir/$stage.odb
set_asap7_rc $platform_dir
hold_to_layers [partition_clock_nets] M7-M7

# Wires
switch $::env(PARASITICS) {
    extracted {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $out_dir/$stage.spef
        foreach corner [dict keys $corners] {
            read_spef -corner $corner $out_dir/$stage.spef
        }
    }
    global {
        # The placement estimate prices the wide M7 clock wires into the partitions as
        # narrow ones, 70 to 90 ps too slow; a global route of this session prices them
        # as they will be routed.
        set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        estimate_parasitics -placement
    }
}

# The port budgets count from the registers' mean clock arrival, which needs the
# clocks propagated before the constraints are read.
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

set summary [open $out_dir/${stage}_summary.rpt w]
foreach corner [dict keys $corners] {
    puts $summary [format "setup_wns_%s %.1f" $corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "setup_tns_%s %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s %.1f" $corner [sta::worst_slack -min -scene $corner]]
    puts $summary [format "hold_tns_%s %.1f" $corner [sta::total_negative_slack -min -scene $corner]]
}
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary "cells $cells"
puts $summary [format "area_um2 %.0f" $area]
puts $summary [format "partition_clock_offset_ps %.1f" [clock_balance]]
puts $summary [format "port_skew_ps %.1f" [port_skew [port_registers]]]
close $summary

report_clock_skew -digits 1 > $out_dir/${stage}_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/${stage}_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $out_dir/${stage}_skew.rpt
foreach corner [dict keys $corners] {
    report_checks -scene $corner -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > $out_dir/${stage}_setup_$corner.rpt
    report_checks -scene $corner -path_delay min -group_path_count 10 -digits 1 > $out_dir/${stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_limits.rpt
report_design_area > $out_dir/${stage}_area.rpt
report_cell_usage > $out_dir/${stage}_cells.rpt

# Constraint coverage
# An input that drives nothing (htrans[0], which an AHB-Lite subordinate may ignore) is
# reported as an unconstrained endpoint once the port delays follow the tree. Such inputs
# are listed in a report of their own; everything else must leave the check empty.
set block [ord::get_db_block]
with_output_to_variable text {check_setup -verbose}
set kept {}
set unloaded {}
foreach line [split $text \n] {
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {[string match "  *" $line] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unloaded $name
    } elseif {$name ne ""} {
        lappend kept $line
    }
}
if {[llength $kept] == 1 && [string match "*unconstrained endpoint*" [lindex $kept 0]] && [llength $unloaded]} {
    set kept {}
}
set out [open $out_dir/${stage}_check_setup.rpt w]
if {[llength $kept]} {
    puts $out [join $kept \n]
}
close $out
set out [open $out_dir/${stage}_unloaded_inputs.rpt w]
puts $out [join $unloaded \n]
close $out
