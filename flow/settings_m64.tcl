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
set cts_sram_lead_margin 1.0
