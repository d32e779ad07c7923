# Scan ports of the clk chains in the modes with the core clock at speed

# The chains shift only in the shift mode, where every clock runs at 10 ns. In func and
# off scan_en is 0, so no flop or partition takes scan_in and scan_out carries no data.
# These ports therefore get 11 core periods (10 ns), the time that they have when they
# are used, and keep their hold check at the launch edge.
set_multicycle_path -setup 11 -from $core_scan_in
set_multicycle_path -hold 10 -from $core_scan_in
set_multicycle_path -setup 11 -to $core_scan_out
set_multicycle_path -hold 10 -to $core_scan_out
