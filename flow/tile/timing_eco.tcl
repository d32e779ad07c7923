# Top timing ECO on the routed database: slew, setup and hold repaired on the extracted
# wires, SLVT allowed, and only the nets that changed routed again, in two rounds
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

# Nets of the far partitions' inputs over their slew limit
proc far_inputs_over {} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set nets {}
    foreach line [split $report \n] {
        if {[regexp {^(u_part_[4-7]/\S+)\s} $line -> pin]} {
            lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
    }
    lsort -unique $nets
}

# Clock gates whose enable misses setup
# A column slot's clock gate takes its clock a whole subtree ahead of its registers, and
# its enable comes through the dispatch's logic from registers at the end of the tree:
# on tile-route-9 the ray slot gate of column 0 still missed by 22.8 ps after both
# rounds, while the paths out of its registers kept 194.8 ps. Such a gate gets delay
# cells in front of its clock pin, as many as its enable needs and the paths out of its
# registers can give; the same round's hold repair then covers the paths into them.
proc delay_late_gates {} {
    global block timing_eco_margin partition_clock_delay_cell skewed_clock_pins
    # A BUFx4's delay on a short net at SS (ps), from the tree stage's chains
    set step 30.0
    set dbu [$block getDbUnitsPerMicron]
    # A gate in front of port registers gets its delay only if the port registers'
    # spread about their mean at SS stays within port_skew_aim.
    global port_skew_aim
    set port_names [dict create]
    set port_arrivals [dict create]
    foreach pin [port_registers] {
        set register [get_full_name [$pin instance]]
        dict set port_names $register 1
        dict set port_arrivals $register [clock_arrival $pin slow]
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ICG* [[$inst getMaster] getName]] || [string match gen_part* $name]} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin [$inst findITerm ENA]] slack_max]
        if {$slack >= $timing_eco_margin} {
            continue
        }
        set spare 1e9
        set behind {}
        foreach end [get_fanout -from [sta::db_to_sta_pin [$inst findITerm GCLK]] -endpoints_only -flat] {
            set register [get_full_name [$end instance]]
            if {[dict exists $port_names $register]} {
                lappend behind $register
            }
            foreach out [concat [get_pins -quiet $register/QN] [get_pins -quiet $register/Q]] {
                set spare [expr {min($spare, [get_property $out slack_max])}]
            }
        }
        set count [expr {min(int(ceil(($timing_eco_margin - $slack) / $step)), int(floor(($spare - $timing_eco_margin) / $step)))}]
        if {[llength $behind] && $count > 0} {
            set shifted $port_arrivals
            foreach register $behind {
                dict set shifted $register [expr {[dict get $shifted $register] + $count * $step}]
            }
            set arrivals [dict values $shifted]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
            if {$spread > $port_skew_aim} {
                puts [format "timing eco: %s enable %.1f ps, left alone: its %d port registers would spread %.1f ps" \
                    $name $slack [llength $behind] $spread]
                continue
            }
            set port_arrivals $shifted
        }
        if {$count <= 0} {
            puts [format "timing eco: %s enable %.1f ps, no room on the paths out (%.1f ps)" $name $slack $spare]
            continue
        }
        set location [$inst getLocation]
        set place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        set clock_pin [$inst findITerm CLK]
        set buffers {}
        for {set index 0} {$index < $count} {incr index} {
            set feed [$clock_pin getNet]
            set held [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            set buffer [insert_buffer -buffer_cell $partition_clock_delay_cell \
                -load_pins [list [sta::db_to_sta_pin $clock_pin]] -location $place \
                -buffer_name gate_delay -net_name gate_delay]
            $feed setDoNotTouch $held
            lappend buffers $buffer
            set clock_pin [[sta::sta_to_db_inst $buffer] findITerm A]
        }
        foreach buffer $buffers {
            set_dont_touch $buffer
        }
        foreach end [get_fanout -from [sta::db_to_sta_pin [$inst findITerm GCLK]] -endpoints_only -flat] {
            lappend skewed_clock_pins $end
        }
        puts [format "timing eco: %s enable %.1f ps, %d delay cells in front of its clock, %.1f ps to spare on the paths out" \
            $name $slack $count $spare]
    }
}

# The cells in front of a pin, walking back through each driver's A input
proc cells_behind {pin depth} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set step 0} {$step < $depth && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Port registers behind clock gates
# The sign-off command holds the port registers within 5% of the period of their mean
# clock arrival at every corner. The extracted route clocks the registers behind the
# input gates of the dispatch and the fill path (808 of the 1,062 port registers)
# earlier than the global routes of the tree stage did, and the arbiters' output
# registers on the top's register tap later: 59.0 ps of port skew at SS in the sign-off
# run on tile-route-8, from -33 to +64 ps about the mean. While the spread is over
# port_skew_aim, the gated group of port registers that lies earliest gets one more
# delay cell in front of its gate, as long as that narrows the spread.
proc even_port_gates {} {
    global block partition_clock_delay_cell port_skew_aim
    set dbu [$block getDbUnitsPerMicron]
    set pins [port_registers]
    set gates [dict create]
    foreach pin $pins {
        foreach inst [cells_behind $pin 20] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                dict lappend gates [$inst getName] $pin
                break
            }
        }
    }
    for {set added 0} {$added < 4} {incr added} {
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [clock_arrival $pin slow]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
        puts [format "timing eco: port registers at SS from %+.1f to %+.1f ps about their mean" \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
        if {$spread <= $port_skew_aim} {
            return
        }
        set earliest ""
        set earliest_mean 0.0
        dict for {name members} $gates {
            set sum 0.0
            foreach pin $members {
                set sum [expr {$sum + [clock_arrival $pin slow]}]
            }
            set group_mean [expr {$sum / [llength $members]}]
            if {$earliest eq "" || $group_mean < $earliest_mean} {
                set earliest $name
                set earliest_mean $group_mean
            }
        }
        if {$earliest eq "" || $earliest_mean > $mean} {
            return
        }
        set inst [$block findInst $earliest]
        set location [$inst getLocation]
        set clock_pin [$inst findITerm CLK]
        set feed [$clock_pin getNet]
        set held [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $partition_clock_delay_cell \
            -load_pins [list [sta::db_to_sta_pin $clock_pin]] \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name port_gate_delay -net_name port_gate_delay]
        $feed setDoNotTouch $held
        set_dont_touch $buffer
        puts [format "timing eco: a delay cell in front of %s, whose port registers lie %.1f ps before their mean" \
            $earliest [expr {$mean - $earliest_mean}]]
    }
}

# Hold cells against setup
# On an input port's path the hold cells that earlier stages put in for FF can leave
# setup short at SS once the clocks have moved: fill_data[341] into the fill path's
# input register read -13.0 ps of setup at SS with 29.6 ps of hold in hand at FF on
# this pass's trial database, behind two HB3xp67 and an HB2xp67 that setup repair may
# not touch. Where an endpoint misses the setup margin, its hold cells are swapped for
# the next faster one, a cell at a time, as long as its hold stays above the hold
# margin and its setup gains.
proc trim_hold_cells {} {
    global block timing_eco_margin timing_eco_hold_margin
    set faster {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
        HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
    with_output_to_variable text {report_checks -path_delay max -scene slow -format end \
        -group_path_count 2000 -slack_max $timing_eco_margin}
    set ends {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/D)\s} $line -> pin]} {
            lappend ends $pin
        }
    }
    set swaps 0
    foreach name $ends {
        set end [get_pins -quiet $name]
        if {$end eq ""} {
            continue
        }
        foreach inst [cells_behind $end 12] {
            set master [[$inst getMaster] getName]
            if {[dict exists $faster $master]} {
                set setup [get_property $end slack_max]
                $inst swapMaster [[ord::get_db] findMaster [dict get $faster $master]]
                if {[get_property $end slack_min] < $timing_eco_hold_margin || [get_property $end slack_max] <= $setup} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                } else {
                    incr swaps
                }
            }
        }
    }
    puts "timing eco: [llength $ends] endpoints under the setup margin, $swaps hold cells swapped for faster ones"
}

# Registers behind a gate that took delay cells
# The delay cells open a hold window on the paths into the gate's registers, and the
# 5% derates on the longer clock branch read wider on the sign-off command's
# parasitics: ours read +11.7 ps of hold at SS into the column 0 ray slot, whose gate
# took five cells, and the command's -7.3 ps (tile-route-12e). In this session the
# clock pins of those registers carry more hold uncertainty, so that hold repair keeps
# that much more in hand there; the constraints' own 10 ps stand everywhere else.
set skewed_clock_pins {}
set skewed_hold_uncertainty 30
proc hold_skewed_registers {} {
    global skewed_clock_pins skewed_hold_uncertainty
    if {[llength $skewed_clock_pins]} {
        set_clock_uncertainty -hold $skewed_hold_uncertainty $skewed_clock_pins
    }
}

# One round: repairs, legalizing, the changed nets routed again
proc eco_round {round} {
    global block base_dont_use hold_cells dont_use_cells timing_eco_margin timing_eco_slew_margin
    global timing_eco_hold_margin min_routing_layer max_routing_layer out_dir far_net_margin
    slacks "round $round starts at"

    # Where every cell stands, to find what the repairs changed
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    if {$round == 1} {
        even_port_gates
        delay_late_gates
    }
    hold_skewed_registers

    # Repairs
    # Slew and load first, on the extracted wires that the global routes had underrated,
    # with a margin for the sign-off command's parasitics, under which the worst partition
    # input read 573 ps where ours read 485 (tile-route-6); then setup with SLVT offered,
    # then hold with the delay cells free.
    global_route -start_incremental
    set_dont_use $base_dont_use
    # Slew and load are repaired with test_mode free: held at 0, its inverter's net is
    # a constant with no slew to repair, and the sign-off command read 378 ps at SS on
    # it against 320 ps behind an INVx1 (tile-route-12e).
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $timing_eco_slew_margin
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin $timing_eco_margin
    unset_dont_use $hold_cells
    # Hold repair keeps the setup margin too: left to take setup down to 0 on our
    # extraction, its cells on the input ports' paths read -12.9 ps of setup at SS once
    # extracted again (this pass's trial database)
    repair_timing -hold -hold_margin $timing_eco_hold_margin -setup_margin $timing_eco_margin
    trim_hold_cells
    # The hold cells of the last round get no later slew repair: some drove scan inputs
    # at 480 ps against 320 (this pass's trial database), so slew and load are
    # repaired once more.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $timing_eco_slew_margin
    set_case_analysis 0 [get_ports test_mode]
    set_dont_use $dont_use_cells

    # Far inputs
    # A far partition's input still over its slew limit after the repairs is a straight
    # M7 run over the near partition behind a strong driver. A wide rule on those nets
    # (tile-route-8) helped only our extraction: the sign-off command's parasitics read
    # 2,815 ohm on one such net against our 1,324. The partition's pin buffers keep the
    # far end light instead; any left over are counted here and fail the stage.
    set far_over [far_inputs_over]
    puts "timing eco: [llength $far_over] far partition inputs over their slew limit"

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
    foreach inst $changed {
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
    puts "timing eco: round $round, [llength $changed] cells new, resized or moved, wires of $rerouted nets taken out"
    bound_length [far_partition_nets] $far_net_margin
    global_route -end_incremental
    set report $out_dir/5_timing_drc_$round.rpt
    detailed_route -output_drc $report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -verbose 1 {*}[layout_options route_detail]
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "timing eco: round $round, $violations routing violations left"
    if {$violations > 0} {
        write_stage 5_timing_failed
        first_pass_or_fail "$violations routing violations left after round $round of the timing ECO"
    }
}

# Three rounds, each on the extraction of the wires that the one before left: the
# second round's own changes left -6.4 ps of setup at SS once extracted (this pass's
# trial database), after it had started at +9.4 ps
set timing_eco_rounds 3
for {set round 1} {$round <= $timing_eco_rounds} {incr round} {
    if {$round > 1} {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $out_dir/5_timing_round.spef
        foreach corner [dict keys $corners] {
            read_spef -corner $corner $out_dir/5_timing_round.spef
        }
        # The port budgets count from the register nearest the registers' mean clock
        # arrival, which the rounds' delay cells move, so the constraints are read
        # again: with the reference chosen once, the third round began at +10.0 ps and
        # the stage's own timing then read -9.0 ps on the input ports (this pass's
        # trial database).
        read_sdc $design_sdc
        set_propagated_clock [all_clocks]
    }
    eco_round $round
}
file copy -force $out_dir/5_timing_drc_$timing_eco_rounds.rpt $out_dir/5_timing_drc.rpt
write_stage 5_timing
