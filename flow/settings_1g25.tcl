# Layout settings of the 1.25 GHz grade, read after the flow's own

# Threshold voltages
# Repair may take SLVT cells, up to a share of the logic cells that leaves room under the 28% limit for the
# later stages' repairs. Past it, the SLVT cells with the most slack go back to LVT.
set dont_use_cells $::env(DONT_USE)
set slvt_limit_pct 25.0
source [file join [file dirname [info script]] vt.tcl]

# Clock tree
# Input port registers clock 20 ps ahead of the mean at SS, so that an input's hold needs fewer buffers. Sign-off
# holds every port register within 30 ps of the mean.
set port_register_lead 20.0
set port_register_window 30.0
# Extracted clock wires have put an SRAM up to 6 ps off its placement estimate, so groups stop 5 ps short of the window.
set port_register_margin 5.0
# The ingress inputs and the queue manager's free rows and read rows have 35 ps or more of setup at the clock tree
# stage. The queue manager's valids and read banks have under 10 ps, so their registers stay on the mean.
set port_register_inputs {ing_data* ing_valid* ing_last* qm_free_row* qm_rd_row*}
set port_register_depth 4
set port_register_setup_reserve 10.0
set port_register_group_size 16
set port_clock_buffer BUFx4_ASAP7_75t_L
set port_clock_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set port_tap_levels 2
set port_tap_rounds 3

# SRAM clock leads
# On the extracted wires of run signoff_rel5, two of tile 1's SRAMs led by 25.0 and 52.1 ps, where the clock tree
# stage's estimate gave 29.4 and 39.4. The routed ECO measures every lead on its own extraction, and an SRAM whose
# lead lies more than the window less this margin from sram_clock_lead has its buffer hung on another tree net.
# Only nets that pass within the reach of the buffer's input count, since a longer new wire's delay is a guess.
set eco_sram_lead_margin 1.0
set eco_sram_tap_reach 40.0

# Floorplan
# The grade keeps release 1.0's pins, as its committed abstract gives them.
set pin_reference_lef views/pbuf.lef

# Netlist
# The ring reset's test-mode bypass comes from synthesis with a redundant consensus term, which
# release 1.0's layout repairs rebuilt into an AO32 without it, and the grade's do not.
set reset_bypass_instances {u_ring_reset.* u_core_reset.* u_ring_reset_core.*}
set reset_bypass_cell OA22x2_ASAP7_75t_L
set reset_bypass_expected 1

# ECO on the routed design
# The router's extraction came within 2 ps of sign-off's worst setup on the grade's layouts, so the routed ECO
# repairs up to 10 ps of setup margin.
set eco_setup_target 10.0
set eco_setup_options {-setup_margin 10.0}
