# ------------------------------------------------------------------------------
# pre_cts_slot.tcl : spare groups ahead of the slot's clock tree
# ------------------------------------------------------------------------------
set ::spare_stage tree
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
