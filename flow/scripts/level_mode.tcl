# ------------------------------------------------------------------------------
# level_mode.tcl : the level's constraints in one mode, over the loaded ones
# ------------------------------------------------------------------------------
# Sourced by the clock tree stage's and the routed ECO's scripts once the tree
# is built. A repair that must see another mode than the flow's merged one
# reads that mode here and reads merged again afterwards, so that the stage's
# written SDC stays the merged mode's.
#
# Constraints that the modes set differently are removed before the SDC is
# read: the case analysis on the test pins, and the reset pins' input delays
# (capture) and exceptions (every other mode). Everything else is the same in
# every mode or is set again by the SDC.

proc read_level_mode {mode} {
  foreach port [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $port
  }
  foreach port [get_ports -quiet {core_rst_n ring_rst_n}] {
    unset_path_exceptions -from $port
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock $port
    }
  }
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

# Hold repair in each mode of LEVEL_HOLD_MODES after the first (the flow's
# merged mode, which the caller has repaired already), then merged again
proc repair_hold_other_modes {margin args} {
  foreach mode [lrange $::env(LEVEL_HOLD_MODES) 1 end] {
    read_level_mode $mode
    utl::info FLW 987 "hold repair in $mode, margin $margin ns"
    report_worst_slack -min -digits 3
    repair_timing -hold -hold_margin $margin {*}$args
    report_worst_slack -min -digits 3
  }
  read_level_mode [lindex $::env(LEVEL_HOLD_MODES) 0]
}
