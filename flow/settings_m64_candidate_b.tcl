# Floorplan candidate B of the half-width memory derivative, laid out for the floorplan study and not released
# The released settings with each tile's banks split by bits: the west column holds the low halves of its four
# banks and the east column their high halves, bank 0 at the south.
source [file join [file dirname [info script]] settings_m64.tcl]
set sram_halves split
