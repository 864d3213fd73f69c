# ------------------------------------------------------------------------------
# pre_grt_slot.tcl : route capacity and spare cells of the slot
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/route_adjust.tcl
set ::spare_stage route
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
