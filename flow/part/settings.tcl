# Partition implementation settings, by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_top rt_part
set design_sdc constraints/rt_part/impl.sdc

# Libraries
# Threshold flavours in order of preference; SLVT is kept out until repair needs it.
set vt_flavours {R L}
set sram_masters {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64}

# Floorplan
# (cells with their scan twins + SRAMs) / core, and the core's width over its height
set core_utilization 0.53
set core_aspect [expr {171.0 / 134.0}]
set core_margin 1.08
# Space between SRAMs that stand back to back or one above the other (no rows there)
set sram_spacing 2.16
# Logic channels in front of SRAM pin edges: wide enough for rows that get taps
set min_channel 15.0
# Strip along every SRAM pin edge kept free of logic for hold buffers
set hold_strip 3.0
set tap_distance 25
set row_halo 1.08

# Pins
set pin_layers_vertical {M3 M5}
set pin_layer_horizontal M4
set pin_edge_margin 8.0
# Each input's buffer at its pin, and how far from the pin legalizing may put it (um)
set pin_buffer_cell BUFx4_ASAP7_75t_R
set pin_buffer_distance 15.0

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_chains 4

# Placement
set place_density 0.62
set place_threads 4
