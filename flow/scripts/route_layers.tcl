# ------------------------------------------------------------------------------
# route_layers.tcl : routing layers and global route capacity
# ------------------------------------------------------------------------------
# The placer's congestion estimate reads the same capacity by layer as
# global routing (ROUTE_ADJUSTMENT), or a flat 5% where a level gives none.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PLACE_ROUTE_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(PLACE_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
}
