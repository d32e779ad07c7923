# Tile, implementation view: functional clocks with the scan enable left free,
# so that synthesis and placement also see (and repair) the shift paths

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test_mode is static through a test; holding it low keeps the resets behind their
# synchronizers and the clamps under the sequencer, as in the functional mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/rt_tile/interface.sdc

# Scan enable
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Resets
# rst_n and hresetn are asserted asynchronously and released through reset synchronizers;
# bound their wires and leave them no removal check, since they come from no clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
