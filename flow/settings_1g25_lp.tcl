# Layout settings of the 1.25 GHz grade laid out for power, read after the flow's own

source [file join [file dirname [info script]] settings_1g25.tcl]

# Netlist
# The reset bypass gates are kit cells in the RTL, so the netlist comes from synthesis unchanged.
unset reset_bypass_instances reset_bypass_cell reset_bypass_expected

# Placement
# At the workload an SDFHx4 station flop takes 3.3 uW of internal power, and an SDFHx2 in its place 2.1 uW. For the
# 1,108 ingress station and launch flops that is 1.42 mW (run lp_a1), more than the repeaters that repair may add
# behind the smaller flop.
set station_flop SDFHx2_ASAP7_75t_L
# Behind the weaker flop, repair put four repeaters on one 173 um launch wire of group 2 (run lp_p2), where the bus
# plan allows one for each 60 um, so the level's ingress hops may hold one more.
set station_hop_extra_repeaters 1

# Clock tree
# The tree builder spends skew on setup unless a limit bounds it. From two placements of the same netlist it built
# trees of 862 buffers with 36.6 ps of skew (run lp_a3) and of 1,079 buffers with 115.4 ps (run lp_a4), and the
# second took 0.3 mW more in its leaves and 1.2 mW more in the logic that repair added around them. The level's
# tree is held to 40 ps, 5% of the period. Held to that alone it took 1,118 buffers (run lp_a5), since the builder
# then fills small clusters. Leaf clusters of up to 32 sinks within 60 um gave 956 buffers and 0.4 mW less in the
# tree on the same placement (run lp_a5).
set clock_tree_skew_limit 40
set clock_tree_options {-sink_clustering_size 32 -sink_clustering_max_diameter 60}

# Hold repair
# Release 1.2 padded hold with 4,606 buffers, RVT BUFx2 and BUFx4 in chains of up to five. One HB delay cell gives
# the delay of several of them at less input capacitance.
set hold_cells {}
foreach vt {L R} {
  foreach size {1 2 3 4} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$vt
  }
}
# Repair pads only the ends that miss the margin. Left to keep slack in hand, it put 2,707 delay cells on the global
# routes of run lp_a2 for 52 ends that missed.
set hold_misses_only 1
# The routed ECO then pads the ends under 5 ps. With the padding above gone the last round of run lp_a3 left FF hold
# at +0.29 ps, and on run lp_p2's layout, which the ECO had padded to the flow's 2 ps, sign-off's extraction read
# -0.39 ps at an SRAM data input at FF, since many ends then sit just above the margin.
set eco_hold_margin 5.0

# Power recovery on global routes
# Setup above this margin goes back as smaller cells. The routed ECO then repairs up to eco_setup_target.
set route_recover_power 100
set route_recover_margin 20.0

# Power of the workload
# Placement and repair price the power of the ports' activity over 2,000 cycles of the workload's measured window,
# written from this scope of the bench. Three layouts so priced came to 134.41 to 134.50 mW (runs lp_p1 to lp_p3),
# against 135.07 to 135.66 mW for three that were not (runs lp_a4 to lp_a6), nearly all of it in the logic.
set power_test_scope power_ports/pbuf_tb/dut
