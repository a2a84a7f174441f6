# Layout settings of ECO 2 on release 1.1's final layout, read after the flow's own

# Patch placement
# New cells start at the mean of their placed neighbours and move at most this far, in microns, to a free site.
set eco_max_displacement {40 20}

# Clock leaves
# New and spare flops hang on ungated flop leaves only, a few on each, so that no leaf's delay or slew moves much.
# The ring clock has 7 such leaves for 32 new flops, at a period of 5 ns.
set eco_leaf_new_sinks {clk 3 ring_clk 8}
# Spare flops take a budget of their own on each leaf, at most 2. No leaf may pass the clock check's 64 sinks.
set eco_leaf_spare_sinks 2
set eco_leaf_largest 64
# A new flop stands at most this far, in microns, from its leaf's nearest sink.
set eco_leaf_reach 10.0

# Spare cells
# Three clusters up each tile channel, two in each strip, 20 in all. With 29 cells and 2 tie cells each they come to
# 620 cells, 1.1% of release 1.1's 55,422 logic cells. They are RVT, which leaks less than LVT while they wait,
# since the power goal leaves 0.42 mW over release 1.1. A change of threshold voltage is a base-layer change.
set spare_channel_clusters 3
set spare_cluster_cells {
  INVx1_ASAP7_75t_R 6
  NAND2x1_ASAP7_75t_R 5
  NOR2x1_ASAP7_75t_R 5
  AOI22x1_ASAP7_75t_R 4
  OAI22x1_ASAP7_75t_R 4
  XOR2x1_ASAP7_75t_R 3
  SDFHx1_ASAP7_75t_R 2
}
set spare_ties 2
set spare_tie_cell TIELOx1_ASAP7_75t_R

# SRAM clock leads
# Release 1.1's leads lie 30.3 to 49.0 ps at SS in the 40 +- 10 ps window. On sign-off's via resistances tile 1
# bank 3 leads by 50.0 ps before any change, and no size of its buffer brings it nearer. The routed ECO measures
# every lead each round and mends one that comes within 0.5 ps of an edge, by its buffer's size or by hanging the
# buffer on another tree net within 40 um, as the 1.25 GHz grade does. At 1 ps it also moved tile 1 bank 0 (30.7
# ps), whose estimates on other nets then swung it between 23 and 55 ps over four rounds and left six more hold
# buffers at its inputs.
set eco_sram_lead_margin 0.5
set eco_sram_tap_reach 40.0

# ECO on the routed design
# The rounds extract with sign-off's via resistances, which left 0.07 ps at FF and 0.11 ps at SS between the two
# timers on release 1.5's worst hold ends (run m64_hold_gap), so a hold margin of 0.2 ps covers the difference. A
# margin of 1 ps padded three SRAM data inputs of tile 2 that sign-off had not seen miss.
set signoff_vias 1
set eco_hold_margin 0.2
# Release 1.1's 27 hold cells at SRAM inputs stay the only ones: a layout at this margin added one on tile 2 bank 0's
# data pin wd_in[92], whose path from the deferral queue's entries had less than the margin.
set eco_hold_sram_nets_kept 1
# The rounds' detailed placement moves only new and resized cells, so release 1.1's placement stands.
set eco_lock_start 1
