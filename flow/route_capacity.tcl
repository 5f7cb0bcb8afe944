# ============================================================================
# route_capacity.tcl
# Global route capacity by layer
# ============================================================================

# Metal2 is kept freer for pin access, and the upper layers nearly whole
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
