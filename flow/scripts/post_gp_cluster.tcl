# ------------------------------------------------------------------------------
# post_gp_cluster.tcl : transport registers, then scan stitching
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/slot_ports.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
