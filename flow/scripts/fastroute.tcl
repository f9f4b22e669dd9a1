# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave room on Metal2, where the cell pins crowd, and on Metal3 only
# where Metal5 adds a second horizontal layer
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
} else {
  set adjustments {Metal2 0.5 Metal3 0.15 Metal4 0.15}
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
