# Worst setup and hold path through each port bit within the clocks' own path groups:
# slack and data arrival (ps), or "none" where no such path is timed. Paths under a
# set_max_delay bound (resets, regulator pins, clock crossings) form a group of their
# own and are left out.

proc write_port_slack {path groups} {
    set lines {}
    foreach port [get_ports *] {
        set fields [list [get_full_name $port] [get_property $port direction]]
        foreach side {max min} {
            set worst ""
            foreach group $groups {
                foreach end [find_timing_paths -through $port -path_delay $side -path_group $group -sort_by_slack] {
                    if {$worst eq "" || [$end slack] < [$worst slack]} {
                        set worst $end
                    }
                }
            }
            if {$worst ne ""} {
                lappend fields [format %.2f [sta::time_sta_ui [$worst slack]]] [format %.2f [sta::time_sta_ui [$worst data_arrival_time]]]
            } else {
                lappend fields none none
            }
        }
        lappend lines [join $fields \t]
    }
    set out [open $path w]
    puts $out [join {port direction setup_slack_ps setup_arrival_ps hold_slack_ps hold_arrival_ps} \t]
    puts $out [join [lsort $lines] \n]
    close $out
}

# Clock pins driven by the parent's clock tree
# The budgets' driver on a clock port times its delay into the tile's clock net: on the
# routed net, with the wire's resistance shielding the load, and in the harness into the
# Liberty pin's lumped capacitance, which at TT read 14 ps more (tile-route-12e). That
# buffer is the parent's own clock tree and no part of the abstract, so the clock pins
# take an ideal edge of one slew, here, in the harness and in the exported constraints,
# and the data ports keep the budgets' driver. Reads SDC through a copy in OUT_DIR in
# which the driver leaves out the clocks; fails unless the text has exactly one driver
# on the inputs, with or without the clocks.
set clock_pin_slew_ps 50
proc read_sdc_ideal_clock_pins {sdc out_dir slew_ps} {
    set text [drivers_without_clocks [inline_project_sources $sdc] $sdc]
    set copy $out_dir/[file rootname [file tail $sdc]]_ideal_clock_pins.sdc
    set out [open $copy w]
    puts $out $text
    puts $out "set_input_transition $slew_ps \[get_ports {clk hclk}\]"
    close $out
    read_sdc $copy
}

# TEXT with its one driver on all inputs set on the inputs other than clocks
proc drivers_without_clocks {text what} {
    set count [regsub -all {(set_driving_cell [^\n\[]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
    set total [regexp -all {set_driving_cell [^\n\[]*\[all_inputs -no_clocks\]} $text]
    if {$count > 1 || $total != 1} {
        error "$what: [expr {$total}] drivers on the inputs, where one was expected"
    }
    return $text
}

# SDC text with each 'source' of a file under constraints/ replaced by that file's text
proc inline_project_sources {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend lines [inline_project_sources $inner]
        } else {
            lappend lines $line
        }
    }
    return [join $lines \n]
}
