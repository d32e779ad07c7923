# Top implementation settings, by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_top rt_tile
set design_sdc constraints/rt_tile/impl.sdc
set design_upf constraints/rt_tile.upf

# Libraries
# SLVT is loaded for the timing ECO on the routed top, and barred from every stage before
# it (backend.tcl), so that it goes only to the paths that still miss then.
set vt_flavours {R L SL}
set partition_master rt_part

# Floorplan
# The strip's height comes from the worst horizontal cut at half of the M4 and M6 tracks.
set strip_height 80.0
set channel_limit 12.0
set edge_margin 2.0
# Partitions go on a common multiple of the M3, M5 and M7 track pitches in x and of M4 and
# M6 in y, so that their pins and straps stay on the top's tracks.
set macro_step 0.576
set east_orientation R0
set row_halo 1.08
set tap_distance 25

# Pins
set pin_order_file flow/tile/pin_order.txt
set pin_layers {M3 M5}
set pin_edge_margin 4.0

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_pair_spacing 0.072
# VDD_RT and VSS pairs of M7 straps a column step over the partitions. With 18 (11.04 um
# apart) a VDD_RT strap covered every partition's clock pin, the wide clock wire went
# round it, and the partitions' registers came 28 to 77 ps later than the top's
# (tile-cts-14); with 20 the nearest strap stands 0.77 um from the pin.
set m7_pairs_per_column 20
set partition_clock_clearance 0.4
# M8 and M9 carry no signals. Their straps are the widest that keep more than the wide
# metal spacing of 1 um (M8) and that pdngen still builds beside the other net's strap (M9).
set m8_strap_width 1.8
set m8_strap_pitch 6.0
set m9_strap_width 1.6
set m9_strap_pitch 7.5

# Bumps
set bump_pitch 50.0
set bump_size 16.0
set bump_file flow/tile/bumps.csv

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.30
# Longest unbuffered signal wire for repair, um
set max_wire_length 100
# Height of the band at the strip's top, under each column, for its registers, clamps and
# clock gates (about 450 um2 of cells a column)
set column_band 40.0
