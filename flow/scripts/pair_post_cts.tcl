# ------------------------------------------------------------------------------
# pair_post_cts.tcl : port budgets behind the tree, without repair
# ------------------------------------------------------------------------------
# The port budgets count from the clock inside the clusters, whose arrival
# differs by corner (pair SDC). One SDC in a session with both corners can
# give only one figure, which would be wrong by the difference at one of
# them, and a repair on it would pad every input for a hold miss that does
# not exist. The tree is kept as built, and the slack of each corner is
# judged in a session of its own by the test top's sign-off run.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
