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

# laypnr's per-net length bound, which its global router meets by routing such nets first
proc bound_length {nets margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $nets {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set_net_routing -max_length [expr {$span + $margin}] [get_nets $name]
    }
}
