# ----------------------------------------------------------------------
# grt_pre.tcl    Global routing capacity by layer
# ----------------------------------------------------------------------

# LLR_GRT_RESERVE pairs each layer with the share of its tracks that
# global routing leaves to detailed routing, in place of the platform's
# flat quarter.
foreach {layer reserve} $::env(LLR_GRT_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}

# The repair after global routing works on global-route parasitics, and
# the routed layouts then had 59 (partition) and 85 (slice) pins over the
# slew limit at sign-off (runs llr_port_route_3, llr_slice_route_2). That
# repair alone keeps LLR_GRT_LIMIT_MARGIN percent under the slew and
# capacitance limits; placement's repair keeps the flow's own margins.
set ::env(SLEW_MARGIN) $::env(LLR_GRT_LIMIT_MARGIN)
set ::env(CAP_MARGIN)  $::env(LLR_GRT_LIMIT_MARGIN)
