# laypnr options for the top's back-end steps, read by flow/tile/backend.tcl through
# BACKEND_HOOKS (set in tools/tile_backend.mk)

proc layout_options {step} {
    switch -- $step {
        cts {
            # laypnr's tree builder spends skew on setup unless it is bounded. The port
            # registers must stay near the mean arrival that the port budgets count from.
            return {-max_skew 40}
        }
        default {
            return {}
        }
    }
}

# laypnr's per-net layer range, which its estimates, repairs and routers keep to
proc hold_to_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
