# ------------------------------------------------------------------------------
# metal_slack.tcl : slack of a layout and of the change's touched nets
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target with one corner in CORNERS, on the stage
# named by REPORT_STAGE, in the mode SIGNOFF_MODE, with the flow's
# extraction. The touched nets' figure is the worst slack at their pins;
# nets of the change that the stage lacks are passed over.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set corner [lindex $::env(CORNERS) 0]
set spef_file $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_slack_$corner.spef
write_spef $spef_file
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack at the pins of the touched nets
set block [ord::get_db_block]
set setup 1e30
set hold 1e30
set counted 0
set handle [open $::env(RESULTS_DIR)/change_nets.txt]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 2 || [lindex $words 1] eq "removed"} {
    continue
  }
  set net [$block findNet [lindex $words 0]]
  if {$net eq "NULL"} {
    continue
  }
  incr counted
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF" && [string is double $slack] && $slack < [set $kind]} {
        set $kind $slack
      }
    }
  }
}
close $handle

set out [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_$::env(SIGNOFF_MODE)_${corner}_slack.txt w]
puts $out [format "%-24s %s" corner $corner]
puts $out [format "%-24s %.3f" setup_worst_slack_ns [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "%-24s %.3f" hold_worst_slack_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $out [format "%-24s %d" touched_nets $counted]
puts $out [format "%-24s %.3f" touched_setup_slack_ns $setup]
puts $out [format "%-24s %.3f" touched_hold_slack_ns $hold]
close $out
