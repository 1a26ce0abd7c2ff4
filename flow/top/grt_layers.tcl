# Global-route layers and capacity of the top, as its global-route stage sets them
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}
