# ------------------------------------------------------------------------------
# post_cts.tcl : timing after the clock tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the
# level's SDC is read again once the tree is built; its input and output
# delays then take the tree's latency. Setup and hold are repaired on the
# propagated clocks after that, and the cells legalized again. The flow's own
# repair in this stage is off (SKIP_CTS_REPAIR_TIMING), since it would run on
# the budgets of the ideal clock.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
