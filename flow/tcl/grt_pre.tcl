# ----------------------------------------------------------------------
# grt_pre.tcl    Global routing capacity by layer
# ----------------------------------------------------------------------

# LLR_GRT_RESERVE pairs each layer with the share of its tracks that
# global routing leaves to detailed routing, in place of the platform's
# flat quarter.
foreach {layer reserve} $::env(LLR_GRT_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}
