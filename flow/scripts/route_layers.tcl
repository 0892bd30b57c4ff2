# ============================================================================
# route_layers.tcl  Global route capacity per layer
# ============================================================================

# The placer keeps the platform's uniform reserve. Global routing then takes
# the level's own share per layer, as pairs of layer and reserve.
foreach {layer reserve} $::env(SHP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $reserve
}
puts "route: layer reserves $::env(SHP_LAYER_ADJUSTMENTS)"
