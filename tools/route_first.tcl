# The router takes a net's layers and a length bound from set_net_routing,
# and routes nets with a length bound ahead of the rest, giving way last.
proc engine::route_first { nets layers max_length } {
  set_net_routing -layers $layers -max_length $max_length [get_nets $nets]
}
