# Layout settings of the square derivative, read after the flow's own
# The derivative takes release 1.3's levers for power and hold, and the 1.25 GHz grade's port clocks, SRAM lead
# ECO and reset bypass cells, at the base grade's clock in an outline and floorplan of its own.
source [file join [file dirname [info script]] settings_1g25_lp.tcl]

# Floorplan
# The same area as the 2:1 outline (365.0 x 182.8 um), square within one row. Its pins are placed for the new
# floorplan, so no abstract of an earlier release gives them.
unset pin_reference_lef
set die_outline {258.3 258.3}
# Two rows of eight upright SRAMs, flush with the south and north core edges. Each row holds two tiles, one flush
# with the west edge and one with the east edge, and each tile is four SRAMs with their pin edges facing two
# channels (MY, channel, R0, MY, channel, R0 from west to east). The lane chain runs from tile 0 to tile 3, so the
# tiles follow it round the keep-out: tile_places gives each tile's row and side. Tile 0 starts in the north row,
# which of two mirrored candidates met the bus plan at placement with the better timing (run sq_candidate_b).
set floorplan_candidate north_first
set tile_places {0 {north west} 1 {south west} 2 {south east} 3 {north east}}
# A channel's width comes from its tile's cell area at the placement density over the macro height, after a
# macro halo on each side, rounded up to whole sites, and never less than a row of min_row_length between the halos.
# The gap between a row's two tiles holds the queue manager's pins and registers in the north row and the ring,
# clocks, resets and scan in the south row.
set row_gap_min 14.0

# Threshold voltages
# The base grade closed at this clock with LVT alone (releases 1.0 and 1.1), and SLVT cells leak several times more.
set dont_use_cells [concat $::env(DONT_USE) {*_ASAP7_75t_SL}]
unset slvt_limit_pct

# Placement
set place_density 0.56
# Station boxes east of the keep-out and at the east edge are this wide; those west of the keep-out take the band.
set ingress_station_width 12.0
set egress_station_width 14.0

# SRAM clock leads at the fast corner
# The leads are held at FF too, to 24 +- 6 ps over the tile's registers (the plan derives the window from the SRAM's
# hold at FF). The clock tree stage and the routed ECO mend every SRAM outside either window.
set sram_fast_lead 24.0
set sram_fast_lead_window 6.0
set cts_sram_lead_margin 1.0
