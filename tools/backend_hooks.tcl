# laypnr options for the partition's back-end steps, read by flow/part/backend.tcl
# through BACKEND_HOOKS (set in tools/backend.mk)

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
