# Ray traversal tile: power intent
upf_version 2.1

# Supplies
# VDD feeds the top and is always on. VDD_RT feeds the eight partitions and is switched
# by the package regulator on rt_pwr_en, so the tile holds no power switch. Both are 0.70 V.
create_supply_port VDD -direction in
create_supply_port VDD_RT -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_RT
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_RT -ports VDD_RT
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_RT -elements {u_part_0 u_part_1 u_part_2 u_part_3 u_part_4 u_part_5 u_part_6 u_part_7}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_RT -primary_power_net VDD_RT -primary_ground_net VSS

# Power states
# Both supplies move together across the corners (0.70 V nominal), so the states name
# no voltage and each corner's libraries give it.
add_power_state VDD -state {ON -supply_expr {VDD == `{FULL_ON}}}
add_power_state VDD_RT -state {ON -supply_expr {VDD_RT == `{FULL_ON}}} \
    -state {OFF -supply_expr {VDD_RT == `{OFF}}}

# Isolation
# The clamps are the top's own AND and OR gates on every partition output (rt_clamp),
# on VDD, enabled by clamp_enable from the power sequencer. Outputs clamp low, and idle
# clamps high so that an isolated partition reads as idle.
set_isolation iso_rt_low -domain PD_RT -applies_to outputs -location parent \
    -clamp_value 0 -isolation_signal clamp_enable -isolation_sense high \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -exclude_elements {u_part_0/idle u_part_1/idle u_part_2/idle u_part_3/idle u_part_4/idle u_part_5/idle u_part_6/idle u_part_7/idle}
set_isolation iso_rt_idle -domain PD_RT -applies_to outputs -location parent \
    -clamp_value 1 -isolation_signal clamp_enable -isolation_sense high \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -elements {u_part_0/idle u_part_1/idle u_part_2/idle u_part_3/idle u_part_4/idle u_part_5/idle u_part_6/idle u_part_7/idle}

# Level shifters
# Both supplies are at the same voltage, so no crossing needs one.
set_level_shifter ls_none -domain PD_RT -applies_to both -no_shift
