# Tile global placement: scan swap, a first placement for the chain order, chains
# stitched by location, then timing-driven placement, repair and legalization
#   make tile-place, with PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/common/scan.tcl

set out_dir $::env(OUT_DIR)
set part_views $::env(PART_VIEWS)
read_asap7_liberty $platform_dir $vt_flavours {} SS
read_liberty $part_views/rt_part_SS.lib
read_db $out_dir/1_floorplan.odb
read_sdc $design_sdc
set_asap7_rc $platform_dir
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL* *_ASAP7_75t_SL]

# Partition outputs
# An isolated partition's outputs float up to their clamp gates, so no buffer may stand
# between a partition output and its clamp: repair leaves these nets alone.
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_part_*] -filter "direction == output"]]

# Scan swap
# The reset synchronizers' flops keep their asynchronous reset and stay off the chains.
scan_swap scan_en
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
        stage_fail "[$inst getName] ($master) has no scan twin"
    }
}
global_connect

# Column fences
# Each column's registers, its partitions' clamps and clock gates, and its copies of the
# controls stay in a band at the strip's top, under the column, so that they stand right
# below the partitions' pins. The shared logic reaches them only through registers, and
# they reach it only through registers. The legalizer keeps other cells out of a fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top 0
foreach row [$block getRows] {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
set band_bottom [expr {$strip_top - round($column_band * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
    set part [[$block findInst u_part_$column] getBBox]
    set region [odb::dbRegion_create $block column_$column]
    odb::dbBox_create $region [$part xMin] $band_bottom [$part xMax] $strip_top
    set group [odb::dbGroup_create $region column_$column]
    set prefixes [list "gen_part\[$column\]." "gen_part\[[expr {$column + 4}]\]." "gen_column\[$column\]."]
    foreach unit {u_dispatch u_fill_path u_update_router u_result_arbiter u_leaf_arbiter u_nreq_arbiter} {
        lappend prefixes "$unit.gen_column\[$column\]."
    }
    set members 0
    foreach inst [$block getInsts] {
        # Instance names keep their brackets escaped; compare them plain.
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "fences: column $column, $members cells by name"
}

# Clamps under their partition pins
# Each clamp gate is fixed in the strip's top rows straight below the partition pin that
# it isolates, so that the unbuffered wire from a far partition is the straight M7 run
# over the near partition. Placed by the column fence, the far row's clamps sat up to
# 90 um along the strip from their pins, and their inputs reached 563 ps of slew at SS
# (run rt_tile). The near row's clamps take the rows from the top down and the far
# row's follow, each at the first free place at its pin's x.
set clamp_rows [lsort -decreasing -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set site_step [[[lindex $clamp_rows 0 1] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc place_free {taken y left width} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span from to
        if {$left < $to && $left + $width > $from} {
            return 0
        }
    }
    return 1
}
set clamps_placed 0
set clamp_offsets {}
foreach part_index {0 1 2 3 4 5 6 7} {
    set part [$block findInst u_part_$part_index]
    foreach iterm [$part getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set clamp ""
        foreach load [[$iterm getNet] getITerms] {
            set name [string map {\\ {}} [[$load getInst] getName]]
            if {[string first "gen_part\[$part_index\].u_clamp" $name] == 0} {
                set clamp [$load getInst]
            }
        }
        if {$clamp eq ""} {
            stage_fail "u_part_$part_index/[[$iterm getMTerm] getName] reaches no clamp"
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set width [[$clamp getMaster] getWidth]
        set done 0
        foreach entry $clamp_rows {
            lassign $entry y row
            set origin [[$row getBBox] xMin]
            set end [[$row getBBox] xMax]
            set left [expr {$origin + (($pin_x - $width / 2 - $origin) / $site_step) * $site_step}]
            foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
                set x [expr {$left + $shift * $site_step}]
                if {$x >= $origin && $x + $width <= $end && [place_free $taken $y $x $width]} {
                    $clamp setOrient [$row getOrient]
                    $clamp setLocation $x $y
                    $clamp setPlacementStatus FIRM
                    dict lappend taken $y [list $x [expr {$x + $width}]]
                    lappend clamp_offsets [expr {abs($x + $width / 2 - $pin_x) / double($dbu)}]
                    set done 1
                    break
                }
            }
            if {$done} {
                break
            }
        }
        if {!$done} {
            stage_fail "no place in the strip below u_part_$part_index/[[$iterm getMTerm] getName]"
        }
        incr clamps_placed
    }
}
puts [format "clamps: %d fixed below their pins, at most %.2f um off in x" $clamps_placed \
    [tcl::mathfunc::max {*}$clamp_offsets]]

# Synchronizers of rst_n
# The net from the rst_n pin into the synchronizers' clear pins is built from short
# segments of small buffers, to keep its edges sharp, at about 1.3 ps/um. Left free,
# the synchronizers went to the middle of their loads, up to 220 um from the pin, and
# the assertion bound failed on that net alone. They are held in a small fence at the
# pin, so that the distance is covered by their outputs, which repair buffers as any
# other net.
set strip_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set reset_pin [[[$block findBTerm rst_n] getBPins] getBBox]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set reset_half_width [expr {round(6.0 * $dbu)}]
set reset_region [odb::dbRegion_create $block reset_synchronizers]
odb::dbBox_create $reset_region [expr {$reset_x - $reset_half_width}] $strip_bottom \
    [expr {$reset_x + $reset_half_width}] [expr {$strip_bottom + round(2.16 * $dbu)}]
set reset_group [odb::dbGroup_create $reset_region reset_synchronizers]
foreach inst [$block getInsts] {
    if {[regexp {^u_(core|link|ray_port|leaf_port|fill_port|nreq_port)_reset/} [$inst getName]]} {
        $reset_group addInst $inst
    }
}
puts "fences: [llength [$reset_group getInsts]] cells of the rst_n synchronizers at x = [expr {$reset_x / double($dbu)}] um"

# Cones that feed one column
# Synthesis flattens the column modules, so their gates and the inverters behind their
# flops carry no module name. A gate whose every load is in one column's fence, or is
# one of that column's partitions, joins that fence; this repeats until no gate joins.
# Left free, the merges' valid logic was placed next to the shared drain flops, 260 um
# away, and the path from a far partition went there and back.
set column_of [dict create]
for {set column 0} {$column < 4} {incr column} {
    foreach inst [[$block findGroup column_$column] getInsts] {
        dict set column_of [$inst getName] $column
    }
}
for {set pass 0} {$pass < 12} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $column_of $name] || [$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set target -1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                set target -2
                break
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set other [[$load getInst] getName]
                if {[dict exists $column_of $other]} {
                    set column [dict get $column_of $other]
                } elseif {[regexp {^u_part_([0-7])$} $other -> index]} {
                    set column [expr {$index % 4}]
                } else {
                    set target -2
                    break
                }
                if {$target == -1} {
                    set target $column
                } elseif {$target != $column} {
                    set target -2
                    break
                }
            }
            if {$target == -2} {
                break
            }
        }
        if {$target >= 0} {
            [$block findGroup column_$target] addInst $inst
            dict set column_of $name $target
            incr joined
        }
    }
    if {$joined == 0} {
        break
    }
    puts "fences: pass $pass, $joined gates joined their column"
}

# First placement, for the chain order
global_placement -density $place_density -skip_initial_place

# Scan chains
# The partitions hold chains 0 to 31; the top's own flops make 32 and 33 on clk and 34
# on hclk.
set chains [scan_stitch [dict create clk {32 33} hclk {34}]]
if {[llength $chains] != 3} {
    stage_fail "[llength $chains] scan chains stitched in the top, not 3"
}

# Timing-driven placement
# The placer's own repairs are left out: made while the cells are still spread, they
# buffered the wide column buses for places that the cells then left. Repair runs
# once, on the final places.
global_placement -density $place_density -timing_driven -incremental -keep_resize_below_overflow 0
estimate_parasitics -placement
# Wires across the strip run up to 600 um from a column to the shared logic. Without a
# length limit repair left the last 300 um of such a wire on one small buffer.
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Supplies: every cell and partition on the grid, and each net in one piece
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    stage_fail "$open_pins supply pins are on no net"
}
foreach net {VDD VDD_RT VSS} {
    check_power_grid -net $net
}

write_db $out_dir/2_place.odb
write_def $out_dir/2_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/2_place.v
