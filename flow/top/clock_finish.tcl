# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners, then legalize
repair_timing_helper -hold_margin $::env(TOP_CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_clock.tcl]
