# Tile ports: derates, drivers, loads, port budgets and clock crossings (ps, fF)

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk: rays in, results out (dispatcher)
set_input_delay {*}$core -max 364 [get_ports {ray_valid ray_data[*] res_ready}]
set_input_delay {*}$core -min 0 [get_ports {ray_valid ray_data[*] res_ready}]
set_output_delay {*}$core -max 364 [get_ports {ray_ready res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ray_ready res_valid res_data[*]}]

# clk: leaf references out, updates in (primitive unit)
set_input_delay {*}$core -max 410 [get_ports {upd_valid upd_data[*] leaf_ready}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*] leaf_ready}]
set_output_delay {*}$core -max 410 [get_ports {upd_ready leaf_valid leaf_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {upd_ready leaf_valid leaf_data[*]}]

# clk: node requests out, fills in (shared L1)
set_input_delay {*}$core -max 455 [get_ports {fill_valid fill_data[*] nreq_credit}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*] nreq_credit}]
set_output_delay {*}$core -max 455 [get_ports {fill_ready nreq_valid nreq_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fill_ready nreq_valid nreq_data[*]}]

# clk: scan chains 0 to 33 (partition p has chains 4p to 4p+3, the top 32 and 33)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# hclk: AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# hclk: scan chain 34, which holds the register block
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[34]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[34]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34]}]

# Regulator
# The port delays of zero only give the two pins a clock for the timer; the bounds below
# replace their setup checks. They take the clock without the registers' mean arrival,
# since a bound that ignores clock latency would otherwise still carry the tree's.
set_input_delay -clock clk 0 [get_ports rt_pwr_good]
set_output_delay -clock clk 0 [get_ports rt_pwr_en]
# rt_pwr_good is asynchronous and enters a two-flop synchronizer; bound its wire and
# leave it no hold check, since its timing against clk is unknown.
set_max_delay 909 -ignore_clock_latency -from [get_ports rt_pwr_good]
set_false_path -hold -from [get_ports rt_pwr_good]
# rt_pwr_en is a level to the package regulator, which samples it with no clock;
# bound its delay and leave it no hold check.
set_max_delay 909 -ignore_clock_latency -to [get_ports rt_pwr_en]
set_false_path -hold -to [get_ports rt_pwr_en]

# Crossings between clk and hclk
# The clocks are asynchronous. Control bits cross by two-flop synchronizers and held values
# under a toggle handshake, so each crossing is bounded to one core period to keep the bits
# of a held value together, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
