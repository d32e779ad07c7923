# Picture of the routed partition from its DEF (openroad, QT_QPA_PLATFORM=offscreen)
#   openroad -exit flow/part/picture.tcl, with DEF and IMAGE in the environment

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(DEF)

# M1, the M2 rails and the M6 straps would cover everything at this scale.
save_image -resolution 0.25 \
    -display_option {Layers/M1 false} -display_option {Layers/V1 false} \
    -display_option {Layers/M2 false} -display_option {Layers/M6 false} \
    $::env(IMAGE)
