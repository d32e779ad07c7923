# Reading ASAP7 views and a level's netlist

proc read_asap7_views {platform_dir vt_flavours srams corner} {
    read_asap7_lef $platform_dir $vt_flavours $srams
    read_asap7_liberty $platform_dir $vt_flavours $srams $corner
}

proc read_asap7_lef {platform_dir vt_flavours srams} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $srams {
        read_lef $platform_dir/lef/$sram.lef
    }
}

proc read_asap7_liberty {platform_dir vt_flavours srams corner} {
    set nldm $platform_dir/lib/NLDM
    foreach vt $vt_flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
        }
    }
    foreach sram $srams {
        read_liberty $nldm/$sram.lib
    }
}

# The kit's parasitics, with clock nets on M5 as the tree will be built
proc set_asap7_rc {platform_dir} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Stops the run when a stage leaves its own check failing
proc stage_fail {message} {
    puts "STAGE FAIL: $message"
    exit 1
}

# Settings of the layout tool at named points of a stage; none unless the tool's own
# hooks are given in LAYOUT_HOOKS
proc layout_hook {stage} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
