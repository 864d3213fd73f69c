# ==============================================================================
# utilization_def.tcl : a saved layout written as DEF
# ==============================================================================
read_db $::env(UTILIZATION_LAYOUT)
write_def $::env(UTILIZATION_DEF)
