# commands of the layout tool's own, sourced by flow_hook in the flow's stages

proc hook_place {} {
  set_effort normal
}

# repair on extracted wires after detailed routing, routing the changed nets again
proc hook_routed_repair {} {
  set margin $::hold_margin
  if {[info exists ::routed_hold_margin]} {
    set margin $::routed_hold_margin
  }
  repair_routed_timing -hold_margin $margin \
    -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
}
