# Layout settings of the half-width memory derivative, read after the flow's own
# The derivative takes release 1.4's levers (release 1.3's for power and hold, the 1.25 GHz grade's port clocks and
# SRAM lead ECO, LVT only, the SRAM leads held at SS and FF) in release 1.1's outline, floorplan and pins.
source [file join [file dirname [info script]] settings_1g25_lp.tcl]

# Floorplan
# Release 1.1's pins, as its committed abstract gives them
set pin_reference_lef views/eco1/pbuf.lef
# Each bank is two fakeram_256x64 halves, four halves a column, stacked in its full-width macro's place, half 0 below
# half 1. Of the two candidates taken to global route and the clock tree, this one met the bus plan, where the other
# (split by bits) put five repeaters on four request wires of 114 um, and it had the better slack and clock tree
# (runs m64_candidate_a, m64_candidate_b).
set sram_master fakeram_256x64
set sram_halves stacked
# The bank's index follows g_bank, since each half's own name ends in a number
set bank_name_pattern {tile\D*(\d+)\D.*g_bank\D*(\d+)}

# Threshold voltages
# The base grade closed at this clock with LVT alone (releases 1.0, 1.1 and 1.4).
set dont_use_cells [concat $::env(DONT_USE) {*_ASAP7_75t_SL}]
unset slvt_limit_pct

# SRAM clock leads at the fast corner
# Release 1.4's window, 24 +- 6 ps over the tile's registers, from the SRAM's hold at FF
set sram_fast_lead 24.0
set sram_fast_lead_window 6.0
# The clock tree stage mends leads within 2 ps of either window's edge, since on the routed wires two halves fell
# just outside a window that the estimates had them inside (run m64_half_buffers), and the routed ECO tries again on
# misses that its own rerouting brings.
set cts_sram_lead_margin 2.0
set eco_sram_lead_retry 1
# On routed wires the ECO's estimate of another tree net's arrival missed by up to 38 ps where the new wire came out
# long, and banks swung between nets (run m64_lead_memory). The routed ECO therefore keeps each bank on the tree net
# that the clock tree stage chose, and mends a half only by the size of its own buffer, whose delay it measures on the
# routed wires, from a wider range of sizes.
set cts_sram_tap_reach $eco_sram_tap_reach
set eco_sram_tap_reach 0.0
set sram_clock_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Hung 120 um from its tree net, a half's buffer took up to 96 ps (tile 2 bank 3) behind the slow edge at the end of
# the new wire, where the sizes moved its lead in steps of up to 24 ps and none fell in the window (run m64_size_only).
# Within 60 um the clock tree stage put all 32 leads inside both windows.
set sram_tap_reach 60.0
