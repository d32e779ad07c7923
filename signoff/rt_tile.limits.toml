# Ray traversal tile (rt_tile, top level): limits from the tile specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: ceiling at twice its estimate of 15,000 cells
cells = 30000

[limits]
# 3% of 0.70 V at 1.25 times peak power is 2.4% at peak power; the top's share
ir_drop_pct = 1.9

[routing]
# The top routes signals on M1 to M7; M8 and M9 carry supplies only
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.1 GHz in function and tile-off
[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Fabric clock: 400 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func", "off"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Dispatcher: rays in, results out
[[timing.port]]
name = "ray_*"
modes = ["func", "off"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "res_*"
modes = ["func", "off"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Primitive unit: leaf references out, hit-distance updates in
[[timing.port]]
name = "leaf_*"
modes = ["func", "off"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "upd_*"
modes = ["func", "off"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Shared L1 across the cluster: node requests out, fills in
[[timing.port]]
name = "nreq_*"
modes = ["func", "off"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "fill_*"
modes = ["func", "off"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func", "off"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Sustained node tests a cycle on cache hits, from the workload run
[[goal]]
figure = "bench_node_tests_per_cycle"
min = 3.95

# Outline from the partitions' 53% outlines: two rows of four with 12 um channels and the
# always-on strip along the south edge (about 797 x 391 um)
[[goal]]
figure = "die_area_um2"
max = 312000
