# Top back-end settings by stage, and what the back-end stages share

# Corners
# Setup is repaired at SS, hold at SS and FF. Each corner reads the partition's model of
# that corner, written from the routed partition with its own tree in the clock arcs.
set corners {slow SS fast FF}
set part_views $::env(PART_VIEWS)

# Cells barred from every stage, as at placement; hold repair frees the HB delay cells.
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set slvt_cells {*_ASAP7_75t_SL}
set dont_use_cells [concat $base_dont_use $slvt_cells]

# Clock tree
set port_buffer_cell BUFx4_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
# Each partition's clock pin is driven from the strip's top on wide M7 (five times the
# width, 2.5 ohm/um), which the layer's width table allows.
set partition_clock_buffer BUFx16f_ASAP7_75t_R
set partition_clock_width {M7 0.16}
set partition_clock_spacing {M7 0.064}
set partition_gate_cell ICGx4_ASAP7_75t_R
# Branch of an early partition: delay cell and the offset at SS left alone (ps)
set partition_clock_delay_cell BUFx4_ASAP7_75t_R
set partition_clock_step 12
# Largest distance of a partition's register mean from the top's register mean (ps),
# at SS or FF. The balance by hand, in steps of one delay buffer on global routes,
# left 41.7 to 46.6 ps in three trials (tile-cts-14 to -16); the paths between the
# partitions and the top are judged by timing after the ECO, and this floor stops a
# tree that went wrong.
set partition_clock_window 50
# Spread of the port registers about their mean at SS (ps) that the timing ECO aims
# under, on our extraction, which read 63.6 ps where the sign-off command read 59.0
# (tile-route-8)
set port_skew_aim 38

# Repair after the tree (ps)
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Timing ECO: setup and hold slack that it aims for (ps), and the share of the slew
# limit that its repair keeps back (percent). Read on the sign-off command's
# parasitics, the endpoints of tile-route-8 lost up to 26 ps of setup at SS (a hold
# cell left driving 12.8 fF) and up to 9.4 ps of hold at FF against our extraction, with
# 5 ps aimed for in both. Hold cells on the input ports' paths cost setup at SS there:
# with 12 ps aimed for, fill_data into the fill path's input registers still missed by
# 4.6 ps after both rounds (tile-route-9).
set timing_eco_margin 20
set timing_eco_hold_margin 10
set timing_eco_slew_margin 20

# Routing
# Clock nets stay on M5 to M7. On M2 to M7 the global router put the trunks across the
# strip on the thin lower layers, and the tree came out 330 ps slower than built.
set clock_layers M5-M7
set route_congestion_iterations 100
# The far row's nets may run at most this much (um) beyond their pins' half-perimeter.
# Left free, the global router filled about half of M7 over the near row and spread
# the far pins' nets along the whole partition width: 74 mm of sideways wire over
# 4,104 nets, up to 188 um on one, and 55 of them over their slew limit (tile-route-5).
# Bounded, 19 mm and 8 (a trial on the routed top's placement); 30 um gave the same.
set far_net_margin 10

# Worst slacks at global route (ps) below which the detailed route does not start. The
# estimates on global routes read setup 58 to 150 ps worse than the extracted route
# (tile-route-6: -113.6 against -55.1 ps; tile-route-5: -247.9 against -98.3 ps), and
# the timing ECO on the routed top then closed -55.1 ps, so the setup floor allows
# for that offset.
# With the ports' own tap (this pass) the global routes read -171.1 ps after repair, the
# worst a slot clock gate's enable from u_dispatch.in_valid_q: its gate's subtree read
# 267 ps there against 185 ps extracted on tile-route-8, where the path met timing.
set route_setup_floor -200
set route_hold_floor -5
set extraction_rules $platform_dir/rcx_patterns.rules

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Both corners' Liberty with the partition's model of each
proc read_corners {} {
    global corners platform_dir vt_flavours part_views partition_master
    define_corners {*}[dict keys $corners]
    set nldm $platform_dir/lib/NLDM
    dict for {corner pvt} $corners {
        foreach vt $vt_flavours {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_*.lib*] 0]
            }
        }
        read_liberty -corner $corner $part_views/${partition_master}_$pvt.lib
    }
}

# Partition outputs
# An isolated partition's outputs float up to their clamp gates, so no repair may put a
# buffer between a partition output and its clamp.
proc keep_partition_outputs {} {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_part_*] -filter "direction == output"]]
}

# Nets into the partitions' clock pins
proc partition_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    for {set index 0} {$index < 8} {incr index} {
        lappend nets [[[[$block findInst u_part_$index] findITerm clk] getNet] getName]
    }
    return $nets
}

# Nets held to a range of layers, by the layout tool's own command through its hooks;
# without them the routers choose.
proc hold_to_layers {nets layers} {}

# Signal nets of the far row's partition pins
proc far_partition_nets {} {
    set block [ord::get_db_block]
    set nets {}
    for {set index 4} {$index < 8} {incr index} {
        foreach iterm [[$block findInst u_part_$index] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [$net getName]
            }
        }
    }
    lsort -unique $nets
}

# Nets held near their shortest length, by the layout tool's own command through its
# hooks; without them the router chooses.
proc bound_length {nets margin} {}

# Arrival of clk at a pin at a corner, the mean of its rise arrivals; empty for a pin
# of another clock
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Partition insertion delay from its model at a corner: the model's earliest and latest
# register clock paths at a clock slew of 40 ps, the tree's aim
proc partition_insertion {corner} {
    global part_views partition_master corners
    set pvt [dict get $corners $corner]
    set in [open $part_views/${partition_master}_$pvt.lib]
    set kind ""
    set delays {}
    while {[gets $in line] >= 0} {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
            set kind $found
        } elseif {$kind ne "" && [regexp {values\("([^"]+)"} $line -> row]} {
            dict set delays $kind [lindex [split $row ,] 4]
            set kind ""
        }
    }
    close $in
    return $delays
}

# Top registers against the partitions' registers
# The top's registers' mean clock arrival at each corner, against each partition's clock
# pin plus its insertion delay. Returns the largest distance found.
proc clock_balance {} {
    global corners
    set worst 0.0
    foreach corner [dict keys $corners] {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        set mean [expr {$sum / $count}]
        set delays [partition_insertion $corner]
        set insertion [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
        puts [format "clock: %s top register mean %.1f ps over %d registers, partition insertion %.1f to %.1f ps" \
            $corner $mean $count [dict get $delays min] [dict get $delays max]]
        for {set index 0} {$index < 8} {incr index} {
            set pin [get_pins u_part_$index/clk]
            set arrival [clock_arrival $pin $corner]
            set offset [expr {$arrival + $insertion - $mean}]
            puts [format "clock: %s u_part_%d pin %.1f ps, registers %+.1f ps from the top's" \
                $corner $index $arrival $offset]
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}

# Registers on the port paths of clk: the first behind each input and the last in
# front of each output, which the sign-off command holds within 5% of the period of
# their mean clock arrival at every corner. Scan, test mode and the resets are timed
# by their own exceptions and left out, as are hclk's ports.
proc port_registers {} {
    set skipped {clk hclk test_mode rst_n hresetn}
    set found [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $skipped || [string match scan_* $name] || [string match h* $name]} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[string match scan_* $name] || [string match h* $name]} {
            continue
        }
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                dict set found [get_full_name [$pin instance]] 1
            }
        }
    }
    set block [ord::get_db_block]
    set pins {}
    foreach name [dict keys $found] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $clock_pin]
        }
    }
    return $pins
}

# Largest distance (ps) of a port register's clock arrival from their mean, at SS and FF
proc port_skew {pins} {
    global corners
    set worst 0.0
    foreach corner [dict keys $corners] {
        set arrivals {}
        foreach pin $pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        puts [format "clock: %s %d port registers, mean %.1f ps, from %+.1f to %+.1f ps" \
            $corner [llength $arrivals] $mean $early $late]
        set worst [expr {max($worst, -$early, $late)}]
    }
    return $worst
}

# Options of the layout tool's own for a step; none unless its hooks give them
proc layout_options {step} {
    return {}
}
if {[info exists ::env(BACKEND_HOOKS)]} {
    source $::env(BACKEND_HOOKS)
}

# A closure floor that is missed stops the stage, except in a first pass (FIRST_PASS=1),
# which goes on to GDS so that sign-off lists every open item
proc first_pass_or_fail {message} {
    if {![info exists ::env(FIRST_PASS)] || $::env(FIRST_PASS) ne "1"} {
        stage_fail $message
    }
    puts "FIRST PASS, FLOOR MISSED: $message"
}

# Written after every stage: the database and its DEF
proc write_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
