# ==============================================================================
# pair_handoff_sdc.tcl : a level's constraints of one mode, resolved
# ==============================================================================
# The constraints count the port budgets from the clock arrival at the
# level's own registers, which they measure on the layout. Written out after
# the tree, with the slow corner's Liberty and the final parasitics, they
# hold those arrivals as numbers and need no helper.
foreach path $::env(PAIR_LIBERTY) {
  read_liberty $path
}
read_db $::env(PAIR_LAYOUT)
read_spef $::env(PAIR_SPEF)

set ::SIGNOFF_MODE $::env(PAIR_MODE)
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(PAIR_OUT)
