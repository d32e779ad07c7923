# Flat timing of a level with its hardened blocks as netlists, one mode and corner a session

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)
set sdc $::env(FLAT_SDC)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set prefix $out_dir/${mode}_$corner

set failures {}
proc fail {message} {
    global failures
    puts "FLAT FAIL: $message"
    lappend failures $message
}

# Inputs
# A missing netlist, SDC or view ends the session. A missing SPEF is a failure too, but
# the session goes on with those wires unannotated, so that the rest can still be read.
set vt_flavours {R L SL}
set nldm $platform_dir/lib/NLDM
set libraries {}
foreach vt $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
}
# The SRAM views have one typical corner, which every session reads.
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
    lappend libraries $::env(FLAT_SRAM_LIBS)/$sram.lib
}
foreach file [concat $libraries $netlists [list $sdc]] {
    if {$file eq "" || ![file isfile $file]} {
        fail "missing input '$file'"
        puts "FLAT FAIL"
        exit 1
    }
}

foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
# A cell that no Liberty file holds would otherwise become an empty box.
if {![link_design -no_black_boxes $top]} {
    fail "$top does not link: a cell or module is in no netlist or Liberty file"
    puts "FLAT FAIL"
    exit 1
}

# Parasitics
# FLAT_SPEFS holds pairs of instance path and file; the path "." is the level itself.
foreach {path spef} $::env(FLAT_SPEFS) {
    if {$spef eq "" || ![file isfile $spef]} {
        fail "missing SPEF '$spef' for $path"
        continue
    }
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Every driver with a load must be annotated: a partly read SPEF, one for another netlist
# or a missing one shows here. Outputs left open (unused SRAM bits, an adder's spare
# carry) get no wire from extraction, and tie cells carry no timing, so both are only
# counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open ${prefix}_annotation.rpt w]
puts $annotation_file $annotation
set unannotated 0
set open_outputs 0
set ties 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![string match " *" $line] || $name eq ""} {
        continue
    }
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] ne "NULL"} {
        set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    if {$pin ne "" && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr ties
        continue
    }
    set loads {}
    if {$net ne ""} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction != output"] \
            [get_ports -quiet -of_objects $net -filter "direction != input"]]
    }
    if {[llength $loads]} {
        incr unannotated
        puts $annotation_file "loaded, unannotated: $name"
    } else {
        incr open_outputs
    }
}
close $annotation_file
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no count of unannotated drivers in the annotation report"
} elseif {$unannotated > 0} {
    fail "$unannotated drivers with a load have no parasitics or only part of them (${prefix}_annotation.rpt)"
}

# Constraints
# The port budgets count from the registers' mean clock arrival, which needs the clocks
# propagated before the SDC is read. At the top that mean covers the top's own
# registers, the partitions being models there. The procedures that the SDC sources would
# take the partitions' registers into it in a flat session, and put the reference where
# the input ports read 12.1 ps short at SS in func, against +13.7 ps on the top's own
# timing of the same layout (tile-route-12e). So in a flat session of the tile, once the
# procedures are sourced, at_mean_arrival is replaced by one that chooses among the top's
# registers alone, the register nearest their mean in the same way.
proc flat_top_registers {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match {u_part_[0-7]/*} $name] || [string match ICG* [get_property [$pin instance] ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}
proc flat_at_mean_arrival {clock} {
    # The clocks are propagated first, as the SDC reads this before the session does.
    # Ideal, every register read the same arrival, and the first by name was chosen.
    foreach other [all_clocks] {
        if {![$other is_virtual] && ![$other is_propagated]} {
            set_propagated_clock $other
        }
    }
    set clock_name [get_property [lindex [get_clocks $clock] 0] name]
    set arrivals {}
    foreach pin [flat_top_registers $clock] {
        with_output_to_variable text {report_arrival -digits 6 $pin}
        if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
        }
    }
    if {![llength $arrivals]} {
        return [list -clock $clock]
    }
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set best ""
    foreach entry $arrivals {
        set off [expr {abs([lindex $entry 1] - $mean)}]
        if {$best eq "" || $off < $best_off || ($off == $best_off && [get_full_name [lindex $entry 0]] < [get_full_name $best])} {
            set best [lindex $entry 0]
            set best_off $off
        }
    }
    puts [format "flat: %s budgets count from %s, %.3f ps from the mean of %d of the top's registers" \
        $clock_name [get_full_name $best] $best_off [llength $arrivals]]
    return [list -clock $clock -reference_pin $best]
}
proc flat_replace_reference {args} {
    if {[info procs ::at_mean_arrival] ne "" && [info procs ::flat_reference_replaced] eq ""} {
        rename ::at_mean_arrival ::flat_stock_at_mean_arrival
        proc ::at_mean_arrival {clock} { flat_at_mean_arrival $clock }
        proc ::flat_reference_replaced {} {}
    }
}
if {$top eq "rt_tile"} {
    trace add execution source leave flat_replace_reference
}
set ::clock_tree_built 1
read_sdc $sdc
if {$top eq "rt_tile"} {
    trace remove execution source leave flat_replace_reference
    if {[info procs ::flat_reference_replaced] eq ""} {
        fail "the port budgets' reference was not replaced: the SDC sourced no at_mean_arrival"
    }
}
set_propagated_clock [all_clocks]

# Each partition's rst_n has two cycles in the top's SDC, at the pin of its timing
# model, which a flat session does not have: the same exception goes through the pin
# here, and covers the partition's own two-cycle path through u_reset_gate as well.
if {$top eq "rt_tile"} {
    set reset_pins [get_pins -quiet u_part_*/rst_n]
    if {[llength $reset_pins] != 8} {
        fail "found [llength $reset_pins] partition reset pins, not 8"
    } else {
        set_multicycle_path 2 -setup -through $reset_pins
        set_multicycle_path 1 -hold -through $reset_pins
    }
}

# The SRAM views are characterized at one typical corner, so their delays get 10% each
# way. The top's SDC derates no SRAM, so the partition's setting is repeated here.
set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128 */fakeregfile_64x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set summary [open ${prefix}_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" $setup]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
puts $summary "unannotated_drivers $unannotated"
puts $summary "open_outputs $open_outputs"
puts $summary "tie_outputs $ties"
close $summary
puts [format "FLAT %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner $setup $setup_tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -fields {fanout cap slew} > ${prefix}_hold.rpt

# Paths across the blocks' boundaries, which neither level times alone
set boundary {}
foreach {path spef} $::env(FLAT_SPEFS) {
    if {$path ne "."} {
        lappend boundary {*}[get_pins -quiet $path/*]
    }
}
if {[llength $boundary]} {
    report_checks -path_delay max -through $boundary -group_path_count 10 -digits 1 > ${prefix}_setup_boundary.rpt
    report_checks -path_delay min -through $boundary -group_path_count 10 -digits 1 > ${prefix}_hold_boundary.rpt
}

# Constraint coverage
# An input that drives nothing (htrans[0], which an AHB-Lite subordinate may ignore)
# shows as an unconstrained endpoint, and in the off mode, whose SDC holds the
# partitions' clock gates off, every register and pin inside a partition is unclocked;
# any other finding fails.
with_output_to_variable coverage {check_setup -verbose}
set coverage_file [open ${prefix}_check_setup.rpt w]
puts $coverage_file $coverage
close $coverage_file
set findings 0
set stopped 0
set heading ""
foreach line [split $coverage \n] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        set heading $name
        continue
    }
    if {$top eq "rt_tile" && $mode eq "off" && [string match {u_part_[0-7]/*} $name]} {
        incr stopped
        continue
    }
    set port [get_ports -quiet $name]
    if {[string match "*unconstrained endpoint*" $heading] && $port ne ""
        && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
    }
    incr findings
}
if {$stopped} {
    puts "flat: $stopped findings inside the stopped partitions, as the off mode holds their clocks"
}
if {$findings} {
    fail "$findings findings of the constraint check (${prefix}_check_setup.rpt)"
}

if {$setup < 0} {
    fail [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
    fail [format "hold slack %.1f ps" $hold]
}

if {[llength $failures]} {
    puts "FLAT FAIL"
    exit 1
}
puts "FLAT PASS"
