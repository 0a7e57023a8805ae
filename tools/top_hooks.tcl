# Top layout hooks

# Keep the clock trunk and H-tree on their layers
proc hook_trunk_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets $net]
  }
}

# Bound the detailed route in time
proc hook_route_options {seconds} {
  return [list -droute_time_limit $seconds]
}
