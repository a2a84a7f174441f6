# Layout settings of ECO 2 on release 1.1's final layout, read after the flow's own

# Patch placement
# New cells start at the mean of their placed neighbours and move at most this far, in microns, to a free site.
set eco_max_displacement {40 20}

# Clock leaves
# New and spare flops hang on ungated flop leaves only, a few on each, so that no leaf's delay moves much. The ring
# clock has 7 such leaves for 32 new flops, at a period of 5 ns.
set eco_leaf_new_sinks {clk 4 ring_clk 8}

# Spare cells
# Three clusters up each tile channel, two in each strip, 20 in all. With 29 cells and 2 tie cells each they come to
# 620 cells, 1.1% of release 1.1's 55,422 logic cells.
set spare_channel_clusters 3
set spare_cluster_cells {
  INVx1_ASAP7_75t_L 6
  NAND2x1_ASAP7_75t_L 5
  NOR2x1_ASAP7_75t_L 5
  AOI22x1_ASAP7_75t_L 4
  OAI22x1_ASAP7_75t_L 4
  XOR2x1_ASAP7_75t_L 3
  SDFHx1_ASAP7_75t_L 2
}
set spare_ties 2
set spare_tie_cell TIELOx1_ASAP7_75t_L

# SRAM clock leads
# Release 1.1's leads lie 30.3 to 49.0 ps at SS in the 40 +- 10 ps window. The routed ECO measures them on its own
# extraction each round and mends a lead that comes within 1 ps of an edge by its buffer's size alone, so that no
# SRAM buffer moves to another tree net.
set eco_sram_lead_margin 1.0
set eco_sram_tap_reach 0.0

# ECO on the routed design
# The rounds extract with sign-off's via resistances, which left 0.07 ps at FF and 0.11 ps at SS between the two
# timers on release 1.5's worst hold ends (run m64_hold_gap), so 1 ps of hold margin covers the difference.
set signoff_vias 1
set eco_hold_margin 1.0
