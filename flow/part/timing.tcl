# Partition timing after the clock tree, in a session of its own: both corners,
# propagated clocks, and placement estimates or extracted wires
#   run after a back-end stage, with OUT_DIR, STAGE and PARASITICS (placement or
#   extracted) in the environment

source flow/part/settings.tcl
source flow/common/design.tcl
source flow/part/backend.tcl

set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
read_corners
read_db $out_dir/$stage.odb
set_asap7_rc $platform_dir

# Wires
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/$stage.spef
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $out_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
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
close $summary

report_clock_skew -digits 1 > $out_dir/${stage}_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/${stage}_skew.rpt
report_clock_min_period >> $out_dir/${stage}_skew.rpt
foreach corner [dict keys $corners] {
    report_checks -scene $corner -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > $out_dir/${stage}_setup_$corner.rpt
    report_checks -scene $corner -path_delay min -group_path_count 10 -digits 1 > $out_dir/${stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_limits.rpt
report_design_area > $out_dir/${stage}_area.rpt
report_cell_usage > $out_dir/${stage}_cells.rpt
check_setup -verbose > $out_dir/${stage}_check_setup.rpt
