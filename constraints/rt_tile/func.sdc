# Tile, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test pins are held low in this mode: no shift, clamps and partition clocks under
# the sequencer, resets through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rt_tile/interface.sdc

# Scan ports
# The clk chains shift only in the shift mode, at 10 ns, so their ports get 11 core
# periods here, with the hold check left at the launch edge. Every load of scan_in[0]
# to scan_in[33] is the SI pin of a scan flop, through buffers only, and with scan_en
# held at 0 every scan flop takes D, so no register captures a scan input in this
# mode. The cells' SI checks are conditional on SE, but each also has an unconditional
# check that the timer keeps, and the partition's timing model checks scan_in
# unconditionally, so the case analysis alone leaves these paths timed at one period.
set_multicycle_path -setup 11 -from $core_scan_in
set_multicycle_path -hold 10 -from $core_scan_in
# Each scan output comes from the last flop of its chain (through the partition's
# clamp for chains 0 to 31), whose output is functional too. Only the tester reads
# these ports, and only while it shifts, so nothing samples them at the core clock.
set_multicycle_path -setup 11 -to $core_scan_out
set_multicycle_path -hold 10 -to $core_scan_out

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
