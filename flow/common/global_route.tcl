# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing capacity of each layer
# ----------------------------------------------------------------------------
foreach { layer adjustment } $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
