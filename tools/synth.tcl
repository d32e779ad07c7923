# Synthesis of one level with gatesyn, for ASAP7 at SS
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC PARAMS BLACKBOXES FILES...
# PARAMS is a list of NAME=VALUE and BLACKBOXES a list of modules kept as instances (a
# hardened partition); either may be "". Writes OUT_DIR/TOP.v, the stages folder for
# eqcheck and the reports.

lassign $argv top out_dir sdc params blackboxes
set files [lrange $argv 5 end]
file mkdir $out_dir

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries: RVT first (flops and clock buffers come from it), then LVT; SLVT is left to
# placement repair, so the share stays well under its limit. SRAM views last.
set libs {}
foreach vt {RVT LVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach sram {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
    lappend libs $nldm/$sram.lib
}
read_liberty $libs

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap could not replace them.
# Scan flops and clock gates come only from the scan swap and the RTL's wrappers.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*]

# Registers keep their RTL names and polarity for the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

set rtl_options [list -top $top]
foreach param $params {
    lappend rtl_options -parameter $param
}
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files

# Top: clamps and reset synchronizers kept as modules of their own
# Each clamp bit stays one gate next to its partition pin, which the power intent and the
# layout can find by name; merged into the logic behind it, the clamp vanished and the
# partition pin drove a gate far down the strip. The reset synchronizers keep their test
# mode bypass as one cell, so that case analysis on test_mode cuts it and the raw reset
# reaches only the synchronizers.
if {$top eq "rt_tile"} {
    set_keep_hierarchy -ports rt_clamp rt_reset_sync
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_results > $out_dir/results.rpt
