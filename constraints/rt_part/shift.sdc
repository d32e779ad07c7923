# Partition, scan shift mode

# Core clock at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift is held on, so only the chains and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]

source constraints/rt_part/interface.sdc
