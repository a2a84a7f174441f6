# Router commands beyond OpenROAD's, behind the flow's own procedure names

# Keep a net's wires on a range of layers, in global and detailed routing
proc hold_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}

# Price the power of a test of the ports in placement and repair, for the rest of the session
proc price_workload_power {vcd scope} {
  set_power_test -input_vcd $vcd -scope $scope
}

# Repair hold only at the ends that miss the margin, with nothing kept in hand at the others
proc repair_hold_misses {args} {
  repair_timing -hold -hold_missed_only {*}$args
}

# Build the clock trees with their skew held to a limit, in the time unit of the libraries
proc build_clock_tree_within {skew args} {
  clock_tree_synthesis -max_skew $skew {*}$args
}
