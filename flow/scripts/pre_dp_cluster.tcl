# ------------------------------------------------------------------------------
# pre_dp_cluster.tcl : macro tie cells and edge port cells
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/tie_cells.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
