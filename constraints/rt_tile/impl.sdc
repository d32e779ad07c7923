# Tile, implementation view: functional clocks with the scan enable left free, so that
# synthesis and placement also see the shift paths and repair their hold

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
source constraints/rt_tile/scan_ports.sdc

# Scan enable
# scan_en is held by case analysis in func and off, and is 1 in the shift mode. It
# changes only while the clocks run at the tester's 10 ns, so its paths on clk get 11
# core periods, and keep their hold check at the launch edge. This leaves repair to build
# it a buffer tree for slew and load across the tile instead of racing it to the east end.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks clk]
# Into the register block scan_en would fall under the one-period bound of the clk to
# hclk crossings, which outranks a multicycle path; a bound of its own on the port takes
# precedence and gives it the same 11 periods.
set_max_delay 9999 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]

# Resets
# rst_n and hresetn are asserted asynchronously and released through reset synchronizers.
# The zero port delays only give them a clock for the timer. Their wires, and the
# assertion through the synchronizers' clear arcs, are bounded to one core period and
# have no hold or removal check, since the resets come from no clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Each partition's rst_n has two cycles. Its timing model cannot hold the partition's
# own two-cycle path from rst_n through u_reset_gate to the units, and asks for the
# reset 443 ps ahead of the edge at SS, as if that path had one. The sequencer runs the
# partition clock for 15 edges with the reset low before it releases it and lifts the
# isolation 4 edges after the release, and a core reset turns the clamps on at its
# first edge, so a partition that enters or leaves reset one edge late changes
# nothing outside it.
set_multicycle_path 2 -setup -to [get_pins u_part_*/rst_n]
set_multicycle_path 1 -hold -to [get_pins u_part_*/rst_n]
