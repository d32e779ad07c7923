# Layout picture from a DEF (openroad -gui is not needed: QT_QPA_PLATFORM=offscreen)
#   openroad -exit flow/common/picture.tcl   (DEF, IMAGE in the environment)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$sram.lef
}
read_def $::env(DEF)

save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M6 false} $::env(IMAGE)
