# ------------------------------------------------------------------------------
# write_views.tcl : LEF abstract and one corner's timing view
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target with one corner in CORNERS: with several
# corners loaded the fast view would get the slow clock-to-output. The SDC is
# the stage's own less its set_driving_cell lines, since the port's driving
# cell would otherwise be counted into every arc of the view.
#
# VIEW_MODE, where set, names a further timing view of the same layout under
# its own SDC (STAGE_views_MODE.sdc), written as DESIGN_MODE_CORNER.lib. It
# reads the parasitics that the plain session of its corner wrote and
# writes no LEF.
source $::env(SCRIPTS_DIR)/load.tcl
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set view_suffix [expr {$view_mode eq "" ? "" : "_$view_mode"}]
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE)_views$view_suffix.sdc
set corner [lindex $::env(CORNERS) 0]
set view_name $::env(DESIGN_NAME)$view_suffix
file mkdir $::env(VIEW_DIR)

if {[string index $::env(VIEW_STAGE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set spef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
if {[string index $::env(VIEW_STAGE) 0] >= 5 && $view_mode ne ""} {
  if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb]} {
    utl::error FLW 989 "no parasitics of $corner written from $::env(VIEW_STAGE) in $::env(VIEW_DIR)"
  }
  read_spef $spef_file
} elseif {[string index $::env(VIEW_STAGE) 0] >= 5} {
  # laypnr's extract_parasitics does not annotate its timer: the timer
  # takes the extraction through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set lib_file $::env(VIEW_DIR)/${view_name}_$corner.lib
write_timing_model -cell_name $::env(DESIGN_NAME) -library_name ${view_name}_$corner $lib_file
if {$view_mode eq ""} {
  write_abstract_lef -edge_detail $::env(VIEW_EDGE_DETAIL) $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# ==============================================================================
# Reset arcs
# ==============================================================================
# VIEW_RESETS names reset pins that are asserted asynchronously and bounded
# with the clock latency ignored, at this level and above. A setup arc to a
# propagated clock would carry the clock insertion of the registers that
# they clear (2.5 ns at slow) as margin that such a bound does not give, so
# their arcs are written again with those registers' clock ideal and spliced
# into the view. Every other arc of the view stays as written above.
proc pin_group {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    utl::error FLW 988 "no pin $pin in the timing view"
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [list $start $index]
      }
    }
  }
  utl::error FLW 988 "pin $pin of the timing view does not end"
}

proc template_group {text name} {
  if {![regexp "lu_table_template\\($name\\) \\{\[^\}\]*\\}" $text group]} {
    utl::error FLW 988 "no template $name in the timing view"
  }
  return $group
}

set resets [expr {[info exists ::env(VIEW_RESETS)] ? $::env(VIEW_RESETS) : ""}]
if {$view_mode eq "" && $resets ne ""} {
  set clock_pins {}
  foreach pin [get_fanout -from [get_ports $resets] -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
      lappend clock_pins $clock_pin
    }
  }
  if {![llength $clock_pins]} {
    utl::error FLW 988 "$resets clear no register"
  }
  unset_propagated_clock $clock_pins
  set_clock_latency 0 $clock_pins
  set reset_file $::env(VIEW_DIR)/${view_name}_${corner}_resets.lib
  write_timing_model -cell_name $::env(DESIGN_NAME) -library_name ${view_name}_$corner $reset_file

  set handle [open $lib_file]
  set view [read $handle]
  close $handle
  set handle [open $reset_file]
  set reset_view [read $handle]
  close $handle
  foreach reset $resets {
    lassign [pin_group $reset_view $reset] first last
    set group [string range $reset_view $first $last]
    foreach name [lsort -unique [regexp -all -inline {template_\d+} $group]] {
      if {[template_group $view $name] ne [template_group $reset_view $name]} {
        utl::error FLW 988 "template $name of $reset differs between the two views"
      }
    }
    lassign [pin_group $view $reset] first last
    set view [string replace $view $first $last $group]
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $view
  close $handle
  file delete $reset_file
  utl::info FLW 984 "arcs of $resets written with the clock of [llength $clock_pins] registers ideal"
}
