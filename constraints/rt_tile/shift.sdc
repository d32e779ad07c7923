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
# In test mode each reset passes its synchronizer, so the tester drives it as data on its clock.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 400 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# Through the synchronizers' test bypass each reset also reaches the other clock's
# registers, where the one-period bound of the clk and hclk crossings would count the
# port delay's tree latency against 909 ps. In shift both clocks run at 10 ns, so these
# paths are bounded to one tester period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
