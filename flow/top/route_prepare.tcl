# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick once the tree is built. On the global routes the tree's
# arrivals move by about 9 ps against the placement's estimate, and the pick
# written after the tree no longer sits at the mean. The design is routed once
# here, so that the constraints pick again on these wires before the router's
# own repair, which routes it anew.
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
