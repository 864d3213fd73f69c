# ------------------------------------------------------------------------------
# write_views.tcl : LEF abstract and one corner's timing view
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target with one corner in CORNERS: with several
# corners loaded the fast view would get the slow clock-to-output. The SDC is
# the stage's own less its set_driving_cell lines, since the port's driving
# cell would otherwise be counted into every arc of the view.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE)_views.sdc
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)

if {[string index $::env(VIEW_STAGE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $::env(VIEW_STAGE) 0] >= 5} {
  # laypnr's extract_parasitics does not annotate its timer: the timer
  # takes the extraction through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -cell_name $::env(DESIGN_NAME) -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -edge_detail $::env(VIEW_EDGE_DETAIL) $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
