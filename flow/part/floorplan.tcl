# Partition floorplan: core, SRAMs, keep-outs, taps, power grid and pins
#   make part-floorplan, with NETLIST and OUT_DIR in the environment

source flow/part/settings.tcl
source flow/common/design.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_asap7_views $platform_dir $vt_flavours $sram_masters SS
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $design_sdc
set_asap7_rc $platform_dir

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# Each flop counts with its scan twin, which the swap after this stage puts in.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "floorplan: cells %.0f um2 (scan twins in), SRAMs %.0f um2, core %.2f x %.2f um" \
    $cell_area $sram_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# Found by master and name: the ray store's static SRAM and the state register file on the
# west edge, the tag SRAM and one trail register file on the east edge, and the four data
# SRAMs as two back-to-back pairs hanging from the north edge, with the frame transform
# between and below them. R0 puts an SRAM's pins on its west side, MY on its east side.
proc srams_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set static [srams_of fakeram7_64x256]
set tag [srams_of fakeram7_128x64]
set data [srams_of fakeram_256x128]
set files [srams_of fakeregfile_64x64]
set trails [lmap inst $files {expr {[string match -nocase *trail* [$inst getName]] ? $inst : [continue]}}]
set states [lmap inst $files {expr {[string match -nocase *trail* [$inst getName]] ? [continue] : $inst}}]
if {[llength $static] != 1 || [llength $tag] != 1 || [llength $data] != 4 || [llength $trails] != 2 || [llength $states] != 1} {
    stage_fail "expected 1 static, 1 tag, 4 data, 2 trail and 1 state SRAM"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [lindex $static 0]] static_w static_h
lassign [size_of [lindex $tag 0]] tag_w tag_h
lassign [size_of [lindex $data 0]] data_w data_h
lassign [size_of [lindex $files 0]] file_w file_h

set channel [expr {($core_width - $static_w - $tag_w - 4 * $data_w - 2 * $sram_spacing) / 3.0}]
if {$channel < $min_channel} {
    stage_fail [format "SRAM channels of %.1f um, under %.1f" $channel $min_channel]
}
set south_free [expr {$core_height - $static_h - 2 * $file_h - 2 * $sram_spacing}]
if {$south_free < $min_channel} {
    stage_fail [format "%.1f um left under the west SRAM column, under %.1f" $south_free $min_channel]
}

set placements {}
# Corners go down onto the site grid in x and the M4 track grid in y (the SRAM pins are
# on M4), so that no SRAM is pushed past the core's edge.
proc put {inst x y orient} {
    global core_margin site_width placements
    set track 0.048
    set x [expr {$site_width * floor($x / $site_width + 1e-6) + $core_margin}]
    set y [expr {$track * floor(($y + $core_margin) / $track + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    lappend placements [list $inst $orient]
}
set top $core_height
put [lindex $static 0] 0 [expr {$top - $static_h}] MY
put [lindex $states 0] 0 [expr {$top - $static_h - $sram_spacing - $file_h}] MY
put [lindex $trails 0] 0 [expr {$top - $static_h - 2 * ($sram_spacing + $file_h)}] MY
put [lindex $tag 0] [expr {$core_width - $tag_w}] [expr {$top - $tag_h}] R0
put [lindex $trails 1] [expr {$core_width - $file_w}] [expr {$top - $tag_h - $sram_spacing - $file_h}] R0
set x [expr {$static_w + $channel}]
foreach pair {{0 1} {2 3}} {
    put [lindex $data [lindex $pair 0]] $x [expr {$top - $data_h}] R0
    put [lindex $data [lindex $pair 1]] [expr {$x + $data_w + $sram_spacing}] [expr {$top - $data_h}] MY
    set x [expr {$x + 2 * $data_w + $sram_spacing + $channel}]
}

# Hold-buffer strips
# A strip along each SRAM pin edge stays free of logic through placement, for the hold
# buffers that every SRAM input gets after the clock tree. It starts past the row halo
# and the endcap.
set tap_width [expr {[[$db findMaster TAPCELL_ASAP7_75t_R] getWidth] / double($dbu)}]
set strip_start [expr {round(($row_halo + 2 * $tap_width) * $dbu)}]
set strip_end [expr {$strip_start + round($hold_strip * $dbu)}]
foreach item $placements {
    lassign $item inst orient
    set box [$inst getBBox]
    if {$orient eq "R0"} {
        set edge [$box xMin]
        set blockage [odb::dbBlockage_create $block [expr {$edge - $strip_end}] [$box yMin] [expr {$edge - $strip_start}] [$box yMax]]
    } else {
        set edge [$box xMax]
        set blockage [odb::dbBlockage_create $block [expr {$edge + $strip_start}] [$box yMin] [expr {$edge + $strip_end}] [$box yMax]]
    }
    $inst setPlacementStatus FIRM
}

# Taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $row_halo -halo_width_y $row_halo

# A tap that lands in a hold-buffer strip goes: the endcap at the SRAM end of the same
# row is within a few microns of it.
foreach inst [$block getInsts] {
    if {![string match TAP_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

# Power grid
# M1 and M2 rails, M5 straps over rows and SRAMs, M6 straps that are the supply pins.
add_global_connection -net VDD_RT -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_RT -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The SRAMs' supply pins are M4 bars; the M5 straps over them take them down.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Supply vias at SRAM pin edges
# A strap that crosses an SRAM's pin edge puts its vias on the M4 supply bars 37 nm from
# the signal pins and 12 nm off the M4 tracks, so the router's wire ends on those pins
# miss the 40 nm tip-to-tip spacing of M4 (M4.S.2). The partition's DRC takes these as
# the SRAM's own, but the tile's sees them without the SRAM's pins, so the vias go. The
# other straps over the SRAM still feed its bars.
set m4 [[$db getTech] findLayer M4]
set tip_spacing [expr {round(0.040 * $dbu)}]
set pin_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - $tip_spacing}] [$box yMin] [expr {[$box xMax] + $tip_spacing}] [$box yMax]]
        }
    }
}
set removed 0
foreach net [list [$block findNet VDD_RT] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[$via getBottomLayer] ne $m4} {
                continue
            }
            foreach pin $pin_boxes {
                lassign $pin x_min y_min x_max y_max
                if {[$sbox xMin] < $x_max && [$sbox xMax] > $x_min && [$sbox yMin] < $y_max && [$sbox yMax] > $y_min} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "grid: $removed M4 vias taken off SRAM pin edges"

# Pins
# All on the south edge, by interface from west to east as the top's strip has them.
set groups {
    {ray_valid ray_ready ray_data* res_valid res_ready res_data*}
    {leaf_valid leaf_ready leaf_data* upd_valid upd_ready upd_data*}
    {clk rst_n}
    {fill_valid fill_ready fill_data* nreq_valid nreq_ready nreq_data*}
    {root_line* cache_inv idle ev_*}
    {scan_en scan_in* scan_out*}
}
set group_pins {}
set total 0
foreach group $groups {
    set names {}
    foreach pattern $group {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
                lappend names [$bterm getName]
            }
        }
    }
    lappend group_pins $names
    incr total [llength $names]
}
set span [expr {$die_width - 2 * $pin_edge_margin}]
set start $pin_edge_margin
foreach names $group_pins {
    set width [expr {max(2.0, $span * [llength $names] / double($total))}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $start [expr {$start + $width}]]
    set start [expr {$start + $width}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:* -exclude top:*

set_routing_layers -signal $min_routing_layer-$max_routing_layer

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
