# Tile floorplan: outline, partitions, strip rows, keep-outs, taps, pins, power intent and grid
#   make tile-floorplan, with NETLIST, PART_VIEWS and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
set part_views $::env(PART_VIEWS)
file mkdir $out_dir

read_asap7_lef $platform_dir $vt_flavours {}
read_lef $part_views/rt_part.lef
read_asap7_liberty $platform_dir $vt_flavours {} SS
read_liberty $part_views/rt_part_SS.lib
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $design_sdc
set_asap7_rc $platform_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Two rows of four partitions over the strip. The step from one partition to the next is
# the partition and its channel, rounded down to the macro step, so no channel is wider
# than the limit.
set partition [$db findMaster $partition_master]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
proc snap_up {value step} {
    expr {$step * ceil($value / $step - 1e-9)}
}
proc snap_down {value step} {
    expr {$step * floor($value / $step + 1e-9)}
}
set origin_x [snap_up $edge_margin $macro_step]
set near_y [snap_up $strip_height $macro_step]
set step_x [snap_down [expr {$part_width + $channel_limit}] $macro_step]
set step_y [snap_down [expr {$part_height + $channel_limit}] $macro_step]
# The core spans the tile so that the grid covers it, and its edges lie on the site and
# row grid outside the partitions; rows stay in the strip only.
set site_width 0.054
set row_height 0.27
set core_left [snap_down $origin_x $site_width]
set core_bottom [snap_up $edge_margin $row_height]
set far_top [expr {$near_y + $step_y + $part_height}]
set core_top [expr {$core_bottom + [snap_up [expr {$far_top - $core_bottom}] $row_height]}]
set die_width [expr {2 * $origin_x + 3 * $step_x + $part_width}]
set die_height [expr {$core_top + $core_bottom}]
puts [format "floorplan: partition %.3f x %.3f um, channels %.3f and %.3f um, tile %.3f x %.3f um (%.2f:1)" \
    $part_width $part_height [expr {$step_x - $part_width}] [expr {$step_y - $part_height}] \
    $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set strip_top [expr {round(($core_bottom + [snap_down [expr {$near_y - $row_halo - $core_bottom}] $row_height]) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_top} {
        odb::dbRow_destroy $row
    }
}

# Partitions
# Column k holds u_part_k in the near row and u_part_k+4 in the far row.
for {set column 0} {$column < 4} {incr column} {
    set orientation [expr {$column >= 2 ? $east_orientation : "R0"}]
    set x [expr {$origin_x + $column * $step_x}]
    foreach index [list $column [expr {$column + 4}]] y [list $near_y [expr {$near_y + $step_y}]] {
        set inst [$block findInst u_part_$index]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
            stage_fail "no partition u_part_$index"
        }
        place_macro -macro_name u_part_$index -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# Channels
# Full blockages over the channels and the row halo, so that no cell is put there.
set left [expr {round($core_left * $dbu)}]
set right [expr {round(($die_width - $core_left) * $dbu)}]
set top [expr {round($core_top * $dbu)}]
odb::dbBlockage_create $block $left $strip_top $right [expr {round($near_y * $dbu)}]
odb::dbBlockage_create $block $left [expr {round(($near_y + $part_height) * $dbu)}] $right [expr {round(($near_y + $step_y) * $dbu)}]
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$origin_x + $column * $step_x + $part_width}]
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($near_y * $dbu)}] \
        [expr {round(($origin_x + ($column + 1) * $step_x) * $dbu)}] $top
}

# Taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins
# Every port on the south edge in the order of the pin file, one pitch apart, on
# alternate layers.
set ordered {}
set in [open $pin_order_file]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    foreach port [lrange $line 1 end] {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $port} {
                lappend bits [list -1 $name]
            } elseif {[scan $name {%[^[][%d]} base bit] == 2 && $base eq $port} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            stage_fail "pin order: no port $port"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
}
close $in
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
        incr signal_ports
    }
}
if {[llength $ordered] != $signal_ports || [llength [lsort -unique $ordered]] != $signal_ports} {
    stage_fail "pin order names [llength $ordered] pins for $signal_ports ports"
}
set span [expr {$die_width - 2 * $pin_edge_margin}]
set pitch [expr {$span / ([llength $ordered] - 1)}]
set tracks {M3 {0.009 0.036} M5 {0.012 0.048}}
set index 0
foreach name $ordered {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    lassign [dict get $tracks $layer] offset track
    set x [expr {$offset + $track * round(($pin_edge_margin + $index * $pitch - $offset) / $track)}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}
puts [format "pins: %d on the south edge, %.3f um apart" [llength $ordered] $pitch]

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Power intent
read_upf -file $design_upf

# Supplies
# The top's cells and taps take VDD, the partitions VDD_RT, and all of them VSS.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_RT -inst_pattern {^u_part_[0-7]$} -pin_pattern {^VDD_RT$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Power grid
# The partitions' domain covers both rows and their channels: VDD_RT and VSS straps on
# M7 to M9 there, VDD and VSS everywhere else. Each M9 pitch holds a VSS strap over the
# whole height, so that the ground is one piece of metal, and a supply strap, VDD over the
# strip and VDD_RT over the partitions.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set strip_region [odb::dbRegion_create $block STRIP]
odb::dbBox_create $strip_region $left [expr {round($core_bottom * $dbu)}] $right $strip_top
set rt_region [odb::dbRegion_create $block PD_RT]
odb::dbBox_create $rt_region $left $strip_top $right $top
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name STRIP -region STRIP -power VDD -ground VSS
set_voltage_domain -name PD_RT -region PD_RT -power VDD_RT -ground VSS

set m9_vss_offset [expr {$m9_strap_pitch / 4}]
set m9_supply_offset [expr {3 * $m9_strap_pitch / 4}]

define_pdn_grid -name strip -voltage_domains STRIP -pins M9
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid strip -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid strip -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid strip -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid strip -layer M9 -nets VSS -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_vss_offset
add_pdn_stripe -grid strip -layer M9 -nets VDD -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_supply_offset
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# M7 over the partitions
# The drop analysis loads a partition at the middle of each of its M6 supply pins, and the
# length of pin from there to the nearest M7 strap carries the partition's whole current,
# so a VDD_RT and VSS pair of M7 straps straddles the middle of every partition. The pitch
# is the column step over a whole number, so all eight partitions get the same pattern,
# and that number keeps every strap clear of the partitions' clock pins (checked below).
set m7_pitch [expr {$step_x / $m7_pairs_per_column}]
set middle [expr {$origin_x + $part_width / 2 - $core_left}]
set m7_offset [expr {fmod($middle - ($m7_strap_width + $m7_pair_spacing) / 2, $m7_pitch)}]

define_pdn_grid -name partitions -voltage_domains PD_RT -pins M9
add_pdn_stripe -grid partitions -layer M7 -nets {VDD_RT VSS} -width $m7_strap_width -spacing $m7_pair_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid partitions -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 2.0
add_pdn_stripe -grid partitions -layer M9 -nets VSS -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_vss_offset
add_pdn_stripe -grid partitions -layer M9 -nets VDD_RT -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_supply_offset
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps, which the M7 straps above take down.
define_pdn_grid -name partition_pins -voltage_domains PD_RT -macro -cells $partition_master
add_pdn_connect -grid partition_pins -layers {M6 M7} -cut_pitch 0.078
pdngen

# Each partition's clock pin is reached on wide M7 straight from the strip, so no M7
# strap may stand within the clearance of it.
set m7 [[$db getTech] findLayer M7]
set clearance [expr {round($partition_clock_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set pin [[$inst findITerm clk] getBBox]
    foreach net [list [$block findNet VDD_RT] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] eq $m7 && [$sbox xMin] < [$pin xMax] + $clearance \
                        && [$sbox xMax] > [$pin xMin] - $clearance && [$sbox yMax] > [$pin yMin] - $clearance \
                        && [$sbox yMin] < [$pin yMax] + $clearance} {
                    stage_fail "an M7 strap of [$net getName] stands within $partition_clock_clearance um of [$inst getName]/clk"
                }
            }
        }
    }
}

# Ground across the strip's edge
# pdngen stops each domain's straps short of the domain's edge, which leaves the VSS
# straps on M9 of the strip and of the partitions apart; a short piece of M9 joins each
# pair, so that the ground is one net in metal.
set vss [$block findNet VSS]
set m9 [[$db getTech] findLayer M9]
set lower {}
set upper {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box isVia]} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] <= $strip_top} {
            dict set lower $x [list [$box xMin] [$box yMax] [$box xMax]]
        } elseif {[$box yMin] >= $strip_top} {
            dict set upper $x [$box yMin]
        }
    }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
dict for {x edge} $lower {
    if {![dict exists $upper $x]} {
        continue
    }
    lassign $edge x_min y_min x_max
    odb::dbSBox_create $bridge $m9 $x_min $y_min $x_max [dict get $upper $x] STRIPE
    incr bridges
}
if {$bridges == 0} {
    stage_fail "no VSS strap on M9 joins the strip to the partitions"
}
puts "grid: $bridges VSS straps joined across the strip's edge"
foreach net {VDD VDD_RT VSS} {
    check_power_grid -net $net
}

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
