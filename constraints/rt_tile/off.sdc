# Tile, tile-off mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test pins are held low. The clamps and partition clock gates follow the sequencer's
# registers, which no pin holds, so this mode times every functional path too.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rt_tile/interface.sdc
source constraints/rt_tile/scan_ports.sdc

# Resets
# rst_n and hresetn are asserted asynchronously and released through reset synchronizers.
# The zero port delays only give them a clock for the timer. Their wires, and the
# assertion through the synchronizers' clear arcs, are bounded to one core period and
# have no hold or removal check, since the resets come from no clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
