# Traversal partition (rt_part): limits from the tile specification
kind = "block"
kit = "asap7"

# Planned size: ceiling at twice the partition estimate of 26,000 cells
cells = 52000

[limits]
# 3% of 0.70 V at 1.25 times peak power is 2.4% at peak power; the partition's share
ir_drop_pct = 0.5

[routing]
# Partitions route signals and supplies on M1 to M6; M7 over them is the top's
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM read power at 1.1 GHz, for the IR analysis
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.6
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

# Core clock: 1.1 GHz in function and tile-off, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at the 53% starting utilization of the frozen RTL: 9 SRAMs (8,237 um2) and
# about 6,250 um2 of synthesized cells over 0.53, with the core margins
[[goal]]
figure = "die_area_um2"
max = 28100
