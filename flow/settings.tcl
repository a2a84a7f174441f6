# Floorplan
# The outline fixed at RTL freeze gave the netlist of that time 46% starting utilization at an aspect of 2.
set core_utilization 0.46
set die_aspect 2.0
set die_outline {365.0 183.0}
set core_margin 2.16
set keepout_area_share 0.1
set keepout_center_share [expr {1.0 / 3.0}]
set ingress_strip 22.0
set keepout_clearance 1.0
set tile_channel 22.0
set egress_strip_min 27.0
set min_row_length 14.0
set macro_row_halo 2.0
set macro_stack_gap 0.48
set bank_name_pattern {tile\D*(\d+)\D.*bank\D*(\d+)}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
# The M8 and M9 straps repeat on the chip grid's pitch, from the die origin, so the top's straps continue them.
set chip_grid_pitch 21.6
set chip_grid_width 1.6
set bump_pitch 43.2
set bump_size 16.0
set m7_pitch 10.8
set m7_width 0.544
set m6_pitch 10.8
set m6_width 0.288
set m5_pitch 2.7
set m5_width 0.12

# Placement
# Bus stations: ingress group g in the channel of the first tile past the keep-out, the request station in the
# north strip, and egress lane l in its own quarter of the egress strip.
set ingress_station_tile {0 0 1 1 2 1 3 1}
set ingress_station_pattern {u_ingress_station_g%d.*}
set request_station_pattern {u_request_station.*}
set egress_station_pattern {u_egress_station_l%d.*}
set station_density 0.4
# From the smallest scan flop, repair stacked two buffers at the flop on some station wires, over the hop's
# repeater allowance.
set station_flop SDFHx4_ASAP7_75t_L
set place_density 0.60
set place_padding 1
set dont_use_cells [concat $::env(DONT_USE) {*_ASAP7_75t_SL}]

# Bus plan
set bus_width {ingress 139 request 52 egress 129}
set repeater_spacing 60.0
# A level whose ingress station and launch flops are weaker than SDFHx4 allows its ingress hops more repeaters.
set station_hop_extra_repeaters 0
set fanout_levels 2
set repeater_budget {ingress 1400 request 470 egress 3600 handles 340}
set track_budget {keepout_m6 700}

# Scan
# Plain flops become scan flops of the same drive. The reset synchronizers and the units' late reset registers stay
# plain and off the chains, and a synchronizer's second stage always follows its first stage in a chain.
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded_patterns {u_core_reset.* u_ring_reset.* *late_reset*}
set sync_first_stage_pattern {*first_stage*}
set scan_core_chains 15
set scan_ring_chain 15
set scan_stripe_width 10.0
set scan_enable_leaf_pins 32
set scan_enable_leaf_levels 3
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Clock tree
# Clock wires are estimated on M5, which the tree is routed on, rather than at the platform's default of 51 ohm/um.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_master fakeram_256x128
set sram_clock_lead 40.0
set sram_lead_window 10.0
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_buffer_delay 25.0
set sram_wire_delay 0.003
set sram_tap_reach 120.0
set sram_tap_length_cost 0.02
set sram_tap_rounds 4
set sram_trim_steps 4
# The wire from each SRAM's own buffer to its pin stays on the layers that the estimate above prices. Routed on
# M6 and M7 it came out faster, and one SRAM led by 56 ps on extracted wires.
set sram_clock_layers M4-M5
# Sign-off read hold within 0.2 ps of the flow's routed figure (run pnr_route_01), so the margin is small.
set hold_margin 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# M6 and M7 carry every east-west wire over the macro columns and have no pins, so the global router takes less of
# their capacity away than of the lower layers'.
set routing_layer_adjustments {M2-M5 0.25 M6-M7 0.10}
set route_slew_margin 20

# ECO on the routed design
set test_control_ports {scan_en test_mode}
set eco_slew_margin 20
set eco_rounds 5
set eco_hold_margin 0.0
set port_buffer BUFx2_ASAP7_75t_L

# Finish
# Fill of every threshold voltage, since the filler takes that of its row's neighbours
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_empty_cells {fakeram_.*}

# Speed grade
# A grade's own settings replace some of the above. Releases 1.0 and 1.1 name none.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
