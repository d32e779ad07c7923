# Partition, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is off in this mode, which also leaves every clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/rt_part/interface.sdc
