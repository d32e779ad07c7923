# Partition back-end settings by stage, and what the back-end stages share

# Corners
# Setup is repaired at SS, hold at SS and FF. The SRAM views have one corner only, and
# both corners read them.
set corners {slow SS fast FF}

# Cells barred from every stage: the smallest drives, flops without a scan twin, plain
# clock gates and latches. Hold repair frees the HB delay cells (see below).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
# Largest distance of an SRAM clock pin from the registers' mean arrival (ps)
set sram_clock_window 30

# Repair after the tree (ps)
set setup_margin 10
set hold_margin 20
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set port_buffer_cell BUFx4_ASAP7_75t_R
# Outputs drive the top's clamps, which no top cell may buffer ahead of: the far row's
# wires run 160 um and more over the near partition (948 ps of slew with a BUFx4 at
# global route of the top, run tile-route-1), so every output leaves through this cell.
set output_buffer_cell BUFx12f_ASAP7_75t_R
set route_congestion_iterations 100
# Worst slacks at global route (ps) below which the detailed route does not start
set route_setup_floor -20
set route_hold_floor -5
set extraction_rules $platform_dir/rcx_patterns.rules

# Finish
# A gap beside an LVT cell takes an LVT filler (its implant), so both flavours are given.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Both corners' Liberty, the SRAM views in each
proc read_corners {} {
    global corners platform_dir vt_flavours sram_masters
    define_corners {*}[dict keys $corners]
    set nldm $platform_dir/lib/NLDM
    dict for {corner pvt} $corners {
        foreach vt $vt_flavours {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_*.lib*] 0]
            }
        }
        foreach sram $sram_masters {
            read_liberty -corner $corner $nldm/$sram.lib
        }
    }
}

# Options of the layout tool's own for a step; none unless its hooks give them
proc layout_options {step} {
    return {}
}
if {[info exists ::env(BACKEND_HOOKS)]} {
    source $::env(BACKEND_HOOKS)
}

# Written after every stage: the database and its DEF
proc write_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
