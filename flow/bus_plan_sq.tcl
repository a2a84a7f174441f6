# Bus plan of the square floorplan, the figures that its bus plan check holds the placed design to

# Buses
set bus_width {ingress 139 request 52 egress 129}

# Repeaters
# A wire may hold one repeater for each 60 um of its hop, two more on the request fan-out tree. The bus budgets
# plan on one repeater every 100 um, as the 2:1 floorplan's do. The east tiles' launch hops run about 150 um (185
# um in the 2:1 floorplan) and the longest station hop about 90 um (111 um). A request wire takes one on its input
# hop and two for each tile on its tree (52 x 9). Each handle wire takes its port buffer and one on its hop of under
# 90 um. The lane registers and merge gates of all four tiles stand east of the keep-out, so the egress budget
# covers the lanes' hop from there to the stations. The read stage before it, from each tile's banks to the lane
# registers, is a timing path of the SRAM's read and is reported, not budgeted.
set repeater_spacing 60.0
set fanout_levels 2
set repeater_budget {ingress 1400 request 470 egress 3600 handles 340}

# Tracks
# The keep-out is 82.1 um tall with no strap below M7, so 1,282 M6 tracks. A macro row is 84 um tall, 1,312 M6
# tracks, of which its 16 straps (0.288 um, two every 10.8 um) take about 83. A row's budget holds at each of its
# macros, since those are its crossings. Like the 2:1 floorplan's 700 of 1,278 over the keep-out, each budget
# leaves about 45% of the tracks for the rest of the routing.
set track_budget {keepout_m6 700 south_row_m6 680 north_row_m6 680}
