# ------------------------------------------------------------------------------
# export_def.tcl : a saved stage written as DEF
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target. Other tools read the layout as DEF, since
# the database format of the layout tool is its own.
read_db $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(EXPORT_STAGE).def
