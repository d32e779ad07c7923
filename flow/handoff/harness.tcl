# Parent harness: the tile's abstract and timing model as one macro in a parent outline,
# its ports wired straight to parent ports below the tile's south edge, timed in the
# mode of SDC at one corner
#   with LEF, LIB, SDC, MODE, CORNER and OUT_DIR in the environment

source flow/tile/settings.tcl
source flow/common/design.tcl
source flow/handoff/port_slack.tcl

set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $out_dir
# Parent outline around the tile: a strip of 1 um under it, and at its sides and top
# 5.184 um, a multiple of the M3, M5 and M7 pitches, so that its pins stay on track.
# ASAP7 wires are slow (10 um from a parent pin cost 9 ps), so the parent's pins sit
# right under the tile's and the slacks show the abstracts alone.
set margin 1.0
set side 5.184

read_asap7_lef $platform_dir $vt_flavours {}
read_lef $::env(LEF)
read_asap7_liberty $platform_dir $vt_flavours {} $corner
read_liberty $::env(LIB)

# Wrapper
# One parent port a tile port, of the same name and width. Supply pins are left to the
# parent's grid.
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    error "the abstract holds no macro $design_top"
}
set widths [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $bit + 1) : $bit + 1}]
        dict set widths $base [list $direction $width]
    } else {
        dict set widths $name [list $direction 0]
    }
}
set declarations {}
set connections {}
dict for {name port} $widths {
    lassign $port direction width
    lappend declarations [expr {$width ? "    $direction \[[expr {$width - 1}]:0\] $name" : "    $direction $name"}]
    lappend connections "        .$name\($name\)"
}
set harness $out_dir/rt_harness.v
set out [open $harness w]
puts $out "module rt_harness ("
puts $out "[join $declarations ",\n"]\n);"
puts $out "    $design_top u_tile (\n[join $connections ",\n"]\n    );"
puts $out "endmodule"
close $out
read_verilog $harness
link_design -no_black_boxes rt_harness

# Outline and placement
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu + 2 * $side}]
set height [expr {[$master getHeight] / $dbu + $margin + $side}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_tile -location [list $side $margin] -orientation R0 -exact
set block [ord::get_db_block]
set tile [$block findInst u_tile]
foreach bterm [$block getBTerms] {
    set iterm [$tile findITerm [$bterm getName]]
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set size [list [expr {([$box xMax] - [$box xMin]) / $dbu}] [expr {([$box yMax] - [$box yMin]) / $dbu}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
}
set_asap7_rc $platform_dir
estimate_parasitics -placement

# Timing
read_sdc_ideal_clock_pins $::env(SDC) $out_dir $clock_pin_slew_ps
set_propagated_clock [all_clocks]
write_port_slack $out_dir/harness_${mode}_$corner.tsv {clk hclk}
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $out_dir/harness_${mode}_${corner}_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $out_dir/harness_${mode}_${corner}_outputs.rpt
