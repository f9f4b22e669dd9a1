# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on Metal2, where the cell pins crowd, and some on Metal3
# The top's wires run mostly east and west, along the strip, so its Metal3
# keeps more of its tracks than the first setting of 0.5 left it.
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
} else {
  set adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15}
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
