# ===========================================================================
# backend_hooks.tcl    laypnr options of the back-end stages
# ===========================================================================

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and the port registers must stay close to the mean arrival.
set cts_options [list -max_skew $::clock_max_skew]
