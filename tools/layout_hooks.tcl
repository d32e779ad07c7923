# laypnr settings that OpenROAD's commands lack, sourced by the layout stages
# (LAYOUT_HOOKS, set in tools/flow.mk). Each stage calls layout_hook with its name.

proc layout_hook {stage} {
    switch -- $stage {
        place_repair {
            # Keep the AND2/OR2 reset gates that gatesyn put in front of registers, so
            # that eqcheck can pair the registers from the reset. Without it the placed
            # netlist ran out of eqcheck's budget.
            set_opt_config -keep_reset_gates 1
        }
    }
}
