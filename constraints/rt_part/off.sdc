# Partition, tile-off mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The partition is isolated and unpowered in this mode; it is timed as in the functional
# mode, with scan shift off, because the top may power it up at any time.
set_case_analysis 0 [get_ports scan_en]

source constraints/rt_part/interface.sdc
