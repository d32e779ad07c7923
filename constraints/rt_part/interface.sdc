# Partition ports: derates, drivers, loads and port budgets (ps, fF)

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at one (typical) corner only, so their delays get 10% each way at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
# Inputs come from the top's column registers and repeaters; every output drives up to
# 150 um of M7 to the strip (22 fF) and the top's clamp gate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 25 [all_outputs]

# Budgets
# Every port is registered on one side of the boundary; the top keeps 380 ps of each input
# and 400 ps of each output, the clamp included (derivation in the flow document).
set input_budget 380
set output_budget 400
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Rays and results
set_input_delay {*}$outside -max $input_budget [get_ports {ray_valid ray_data[*] res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {ray_valid ray_data[*] res_ready}]
set_output_delay {*}$outside -max $output_budget [get_ports {ray_ready res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ray_ready res_valid res_data[*]}]

# Leaf references and hit-distance updates
set_input_delay {*}$outside -max $input_budget [get_ports {upd_valid upd_data[*] leaf_ready}]
set_input_delay {*}$outside -min 0 [get_ports {upd_valid upd_data[*] leaf_ready}]
set_output_delay {*}$outside -max $output_budget [get_ports {upd_ready leaf_valid leaf_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upd_ready leaf_valid leaf_data[*]}]

# Node requests and fills
set_input_delay {*}$outside -max $input_budget [get_ports {fill_valid fill_data[*] nreq_ready}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data[*] nreq_ready}]
set_output_delay {*}$outside -max $output_budget [get_ports {fill_ready nreq_valid nreq_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fill_ready nreq_valid nreq_data[*]}]

# Control, status and events
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n root_line[*] cache_inv}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n root_line[*] cache_inv}]

# rst_n reaches the units through reset_n_q and, directly, through u_reset_gate, whose
# path from the pin has two cycles. A fall of rst_n is taken into reset_n_q at the first
# edge, so every unit is in reset from the second edge whether or not the direct path
# made the first, and rst_n stays low for at least two edges (the top drives it from a
# register that the core reset and the power sequencer hold low for longer, which the
# bench asserts). A rise cannot pass the gate: rst_n was low at the edge before, so
# reset_n_q is still low, and the release reaches the units through reset_n_q alone.
set_multicycle_path 2 -setup -from [get_ports rst_n] -through [get_pins u_reset_gate/Y]
set_multicycle_path 1 -hold -from [get_ports rst_n] -through [get_pins u_reset_gate/Y]
set_output_delay {*}$outside -max $output_budget [get_ports {idle ev_*}]
set_output_delay {*}$outside -min 0 [get_ports {idle ev_*}]

# Scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
