# Partition clock tree, then setup and hold repair at both corners
#   make part-cts, with OUT_DIR in the environment

source flow/part/settings.tcl
source flow/common/design.tcl
source flow/part/backend.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/3_place.odb
read_sdc $design_sdc
set_asap7_rc $platform_dir
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Tree
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[layout_options cts]
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] tree cells"

# Hold-buffer strips open
# The strips along the SRAM pin edges were kept free through placement for this repair.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement

# Tree buffers off the rail ends at the SRAMs
# A row that ends at an SRAM's halo has its rails fed from one side only, through the
# nearest M5 strap, and the M1 rail has 70 ohm/um. Two leaf buffers of the tree at such
# an end, 1.1 um from the strap, read 0.502% of drop on VDD_RT against the 0.5% bar,
# where the rest of the partition stayed under 0.3% (sign-off run rt_part on
# part-finish-6). Each tree buffer within half a strap pitch of a row end that is not
# the core's edge moves that far inward, and is legalized there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($strap_pitch / 2.0 * $dbu)}]
set segments {}
foreach row [$block getRows] {
    lappend segments [$row getBBox]
}
proc rail_end_moves {{push 0}} {
    global block segments core keepout
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach segment $segments {
            if {[$segment yMin] != [$box yMin] || [$box xMin] < [$segment xMin] || [$box xMax] > [$segment xMax]} {
                continue
            }
            if {[$segment xMin] > [$core xMin] && [$box xMin] - [$segment xMin] < $keepout} {
                lappend moves [list $inst [expr {[$segment xMin] + $keepout + $push}]]
            } elseif {[$segment xMax] < [$core xMax] && [$segment xMax] - [$box xMax] < $keepout} {
                lappend moves [list $inst [expr {[$segment xMax] - $keepout - $push - ([$box xMax] - [$box xMin])}]]
            }
            break
        }
    }
    return $moves
}
# Legalizing can put a buffer back near the end when the sites there are full, so each
# further try aims 1 um deeper.
set moved 0
for {set try 0} {$try < 4} {incr try} {
    set moves [rail_end_moves [expr {$try * $dbu}]]
    if {![llength $moves]} {
        break
    }
    foreach move $moves {
        lassign $move inst x
        $inst setLocation $x [lindex [$inst getLocation] 1]
    }
    incr moved [llength $moves]
    detailed_placement
}
set left [llength [rail_end_moves]]
puts "cts: $moved moves of tree buffers off rail ends at the SRAMs, $left still there"
if {$left > 0} {
    stage_fail "$left tree buffers within [expr {$keepout / double($dbu)}] um of a rail end at an SRAM"
}
global_connect

# Constraints again with the tree built
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks against the registers
# The SRAM clock pins stay on the clock net, and the tree builder balances them with the
# registers. A tree of their own would clock them far from the registers, and hold
# repair would then pay at every SRAM input, so the stage stops if one arrives further
# than sram_clock_window from the registers' mean at either corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}
foreach corner [dict keys $corners] {
    set register_sum 0.0
    set registers 0
    set sram_pins {}
    foreach pin [all_registers -clock_pins] {
        set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
        if {[string match fake* $master]} {
            lappend sram_pins $pin
            continue
        }
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            set register_sum [expr {$register_sum + $arrival}]
            incr registers
        }
    }
    set mean [expr {$register_sum / $registers}]
    puts [format "cts: %s register clock mean %.1f ps over %d registers" $corner $mean $registers]
    foreach pin $sram_pins {
        set offset [expr {[clock_arrival $pin $corner] - $mean}]
        puts [format "cts: %s %s %+.1f ps" $corner [get_full_name $pin] $offset]
        if {abs($offset) > $sram_clock_window} {
            stage_fail [format "%s clocked %+.1f ps from the registers at %s" [get_full_name $pin] $offset $corner]
        }
    }
}

# Setup, then hold with the delay cells free
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by setup repair"
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by hold repair"

detailed_placement
check_placement -verbose
global_connect

write_stage 4_cts
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/4_cts.v
