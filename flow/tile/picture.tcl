# Tile layout picture from a DEF
#   openroad -exit flow/tile/picture.tcl   (DEF, PART_VIEWS and IMAGE in the environment;
#   LAYERS to choose the metals, SUPPLIES=1 to show the grid, DENSITY=1 for the
#   placement density of the strip, whose cells are too small to see at this scale)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_VIEWS)/rt_part.lef
read_def $::env(DEF)

set shown [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M1 M2 M3 M4 M5 M6 M7"}]
set supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list "Layers/$layer" [expr {$layer in $shown}]]
}
lappend options -display_option [list Nets/Power $supplies] -display_option [list Nets/Ground $supplies]
lappend options -display_option [list "Instances/Physical/*" false]
if {[info exists ::env(DENSITY)] && $::env(DENSITY)} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.5}] {*}$options $::env(IMAGE)
