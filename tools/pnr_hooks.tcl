# Router commands beyond OpenROAD's, behind the flow's own procedure names

# Keep a net's wires on a range of layers, in global and detailed routing
proc hold_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
