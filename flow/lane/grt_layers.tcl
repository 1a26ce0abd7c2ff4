# Global-route layers and capacity of the lane, as its global-route stage sets them
set_routing_layers -signal M2-M5 -clock M4-M5
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
