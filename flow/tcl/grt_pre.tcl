# ----------------------------------------------------------------------
# grt_pre.tcl    Global routing capacity
# ----------------------------------------------------------------------

# The platform reserves a quarter of each layer's tracks. The partition's
# north-west corner, where the core stream's pins come down to the
# ingress registers, overflowed by 78 edges with that reserve while the
# layers were 39% used on average, so the reserve is cut to LLR_GRT_RESERVE.
# Global routing then suggested 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LLR_GRT_RESERVE)
