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
