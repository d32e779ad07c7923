# Tile, tile-off mode: the top serves AHB with every partition isolated

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Test pins are held low: no shift, and the partition clock gates and the resets
# follow the sequencer and the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Isolation and the partition clocks come ahead of the port budgets, whose reference is
# the register nearest the registers' mean clock arrival: in a flat session of both
# levels that mean would otherwise take in the partitions' registers, and at SS it chose
# one of them, whose clock the case analysis below then stops (flat timing in off at
# SS). At the top the partitions are models with no registers, and this order changes
# nothing.

# Isolation
# Every partition output is clamped to its idle value, so no path leaves a partition.
# We hold clamp_enable at 1 on each clamp's isolate input (the inverter of the AND clamp
# and the OR gate of the idle clamp) rather than at the sequencer's isolate_q flops.
# isolate_q[0] also drives deliver, and held there it would gate off the clocks of the
# dispatch, update and fill column registers and leave 3,456 endpoints behind them
# unconstrained, the partitions' ray inputs among them. Those registers therefore stay
# timed as in func.
set_case_analysis 1 [get_pins {gen_part*.u_clamp/_002_/A gen_part*.u_clamp_idle/_1_/A}]

# Partition clocks
# The sequencer stops the partition clocks before it lowers rt_pwr_en, so every
# partition clock gate's enable is held at 0 and no partition register is timed: this
# mode times the top that serves AHB with every partition isolated and stopped. The
# sequencer's reset state on the way up, in which the partition clocks run under reset
# behind closed clamps, is timed in func.
set_case_analysis 0 [get_pins {gen_part*.u_clock_gate.u_icg/ENA}]

source constraints/rt_tile/interface.sdc

# Scan ports
# The clk chains shift only in the shift mode, at 10 ns, so their ports get 11 core
# periods here, with the hold check left at the launch edge. Every load of scan_in[0]
# to scan_in[33] is the SI pin of a scan flop, through buffers only, and with scan_en
# held at 0 every scan flop takes D, so no register captures a scan input in this
# mode. The cells' SI checks are conditional on SE, but each also has an unconditional
# check that the timer keeps, so the case analysis alone leaves these paths timed at
# one period.
set_multicycle_path -setup 11 -from $core_scan_in
set_multicycle_path -hold 10 -from $core_scan_in
# The clamps hold scan_out[0] to scan_out[31] at 0. scan_out[32] and scan_out[33] come
# from the last flops of the top's chains, whose outputs are functional too, and only
# the tester reads these ports, while it shifts.
set_multicycle_path -setup 11 -to [get_ports {scan_out[32] scan_out[33]}]
set_multicycle_path -hold 10 -to [get_ports {scan_out[32] scan_out[33]}]

# Resets
# rst_n and hresetn are asserted asynchronously and released through reset synchronizers.
# The zero port delays only give them a clock for the timer. Their wires, and the
# assertion through the synchronizers' clear arcs, are bounded to one core period and
# have no hold or removal check, since the resets come from no clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

