# The shared route stage, with the detailed router kept to the top's last
# signal layer. Global routing is given M8 without capacity (see the routing
# layers in setup.tcl), so the router would otherwise be free to use it.
rename detailed_route detailed_route_every_layer
proc detailed_route {args} {
  detailed_route_every_layer -top_routing_layer $::routing_top_layer {*}$args
}
source [file dirname [info script]]/../lib/route.tcl
