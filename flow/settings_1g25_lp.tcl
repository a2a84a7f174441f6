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
set hold_repair_options {-hold_missed_only}

# Power recovery on global routes
# Setup above this margin goes back as smaller cells. The routed ECO then repairs up to eco_setup_target.
set route_recover_power 100
set route_recover_margin 20.0
