# ------------------------------------------------------------------------------
# post_gp_cluster.tcl : registers at the block pins, then scan stitching
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/pin_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
