# Tile, scan shift mode

# Every clock at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Shift and test mode are held on: clamps open, partition clocks on, rt_pwr_en high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rt_tile/interface.sdc

# Resets
# Both resets are held released for the whole shift, as the tester must do, so no reset
# path is timed in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]
