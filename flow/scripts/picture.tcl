# ------------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target with openroad, on the stage's DEF. The
# display controls work only inside the GUI, so the picture is taken there.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).def

# Cells, macros and pins, without wires
proc take_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}
gui::show "take_picture" false
