# ------------------------------------------------------------------------------
# route_adjust.tcl : global route capacity by layer
# ------------------------------------------------------------------------------
# ROUTE_ADJUSTMENT lists layer and capacity reduction pairs. A crowded Metal2
# slows the detailed router most, so it keeps the most room; the upper
# layers give more of their tracks to global routing. Set just before global
# routing, so that placement keeps the adjustment of the floorplan.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
