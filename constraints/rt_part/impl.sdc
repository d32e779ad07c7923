# Partition, implementation view: functional clock with the scan enable left free,
# so that synthesis and placement also see (and repair) the shift paths

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source constraints/rt_part/interface.sdc
