# Top ECO for the parent's view of the port budgets: threshold swaps on the port paths
# that a parent times with too little setup at SS, the routes unchanged
#   make tile-parent-eco, with PART_VIEWS and OUT_DIR in the environment
#
# The budgets count from one register inside the tile, so the tile's own timing credits
# an output path with the clock tree that its launching register shares with that
# register, and an input path likewise. A parent captures and launches in its own
# registers and gets no such credit: it sees each port's slack without common-path
# credit, as the hand-off check measures it. On the release layout nreq_valid read
# +3.6 ps so at SS in flat timing and -0.1 ps in the hand-off harness, whose model
# reads up to 6 ps more. Every cell on the worst path of a port under the margin is
# offered its SLVT twin, one cell at a time, and the swap stays only if the port gains
# and no endpoint behind the cell loses hold below the margin. A twin has the same
# footprint and pins, so nothing moves and no net is routed again.

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/tile/backend.tcl
source flow/handoff/port_slack.tcl

set out_dir $::env(OUT_DIR)
read_corners
read_db $out_dir/5_ports.odb
set_asap7_rc $platform_dir
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/5_parent_in.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $out_dir/5_parent_in.spef
}
set ::clock_tree_built 1
read_sdc_ideal_clock_pins constraints/rt_tile/func.sdc $out_dir $clock_pin_slew_ps
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Setup at SS through a port without common-path credit, and its worst path
set parent_port_margin 10.0
proc parent_worst {port} {
    set ::sta_crpr_enabled 0
    set worst ""
    foreach group {clk hclk} {
        foreach end [find_timing_paths -through $port -path_delay max -scene slow -path_group $group -sort_by_slack] {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
    }
    set ::sta_crpr_enabled 1
    return $worst
}

proc parent_slack {port} {
    set worst [parent_worst $port]
    if {$worst eq ""} {
        return 1e9
    }
    return [sta::time_sta_ui [$worst slack]]
}

# Hold at FF, with common-path credit, at every endpoint behind a cell
proc hold_behind {inst} {
    set least 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach end [get_fanout -from [sta::db_to_sta_pin $iterm] -endpoints_only -flat] {
            set slack [get_property $end slack_min]
            if {$slack ne "INF" && $slack < $least} {
                set least $slack
            }
        }
    }
    return $least
}

# Ports that the parent times: data ports of clk and hclk
set skipped {clk hclk rst_n hresetn rt_pwr_good rt_pwr_en}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regsub {\[.*} $name {}] ni $skipped} {
        lappend ports $port
    }
}

# Swaps
set swaps 0
set short {}
foreach port $ports {
    set name [get_full_name $port]
    set slack [parent_slack $port]
    if {$slack >= $parent_port_margin} {
        continue
    }
    set start $slack
    set tried [dict create]
    while {$slack < $parent_port_margin} {
        set worst [parent_worst $port]
        set candidate ""
        foreach pin [[$worst path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
                continue
            }
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                set candidate [list $inst $master $twin]
                break
            }
        }
        if {$candidate eq ""} {
            break
        }
        lassign $candidate inst master twin
        dict set tried [$inst getName] 1
        set hold [hold_behind $inst]
        # Port buffers are kept from the repairs, but their twin changes nothing that
        # they are kept for
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        set gained [parent_slack $port]
        set held [hold_behind $inst]
        if {$gained <= $slack || $held < min($hold, $timing_eco_hold_margin)} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setDoNotTouch $kept
            puts [format "parent eco: %s %s kept (%s %.1f to %.1f ps, hold %.1f to %.1f ps)" \
                [$inst getName] $master $name $slack $gained $hold $held]
            continue
        }
        $inst setDoNotTouch $kept
        puts [format "parent eco: %s %s to %s (%s %.1f to %.1f ps, hold %.1f to %.1f ps)" \
            [$inst getName] $master [$twin getName] $name $slack $gained $hold $held]
        set slack $gained
        incr swaps
    }
    puts [format "parent eco: %s setup at SS without common-path credit %.1f to %.1f ps" $name $start $slack]
    if {$slack < $parent_port_margin} {
        lappend short [format "%s %.1f" $name $slack]
    }
}
puts "parent eco: $swaps cells swapped for their SLVT twins"
foreach line $short {
    puts "parent eco: short of the $parent_port_margin ps margin: $line ps"
}
foreach line $short {
    if {[lindex $line 1] < 0} {
        first_pass_or_fail "a port misses setup in the parent's view: $line ps"
    }
}
write_stage 5_parent
