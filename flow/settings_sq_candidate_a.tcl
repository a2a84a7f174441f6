# Floorplan candidate A of the square derivative, laid out for the floorplan study and not released
# The released settings with the tiles mirrored north to south: tile 0 in the south row's west and tile 3 in the
# south row's east, so the lane chain ends beside the ring's gap rather than the queue manager's.
source [file join [file dirname [info script]] settings_sq.tcl]
set floorplan_candidate south_first
set tile_places {0 {south west} 1 {north west} 2 {north east} 3 {south east}}
