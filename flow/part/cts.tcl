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
