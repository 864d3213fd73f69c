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

write_timing_model -cell_name $::env(DESIGN_NAME) -library_name ${view_name}_$corner \
  $::env(VIEW_DIR)/${view_name}_$corner.lib
if {$view_mode eq ""} {
  write_abstract_lef -edge_detail $::env(VIEW_EDGE_DETAIL) $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
