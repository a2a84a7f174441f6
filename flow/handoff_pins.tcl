read_db $::env(PNR_DIR)/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Nearest die edge of each signal pin
# The supply pins are straps over the whole block, on no edge, and only the LEF carries them.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
      west [expr {$x - [$die xMin]}] \
      east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] \
      north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    set edge_index [lsearch {west north east south} $edge]
    lappend pins [list $edge_index $along $edge [$bterm getName] [[$box getTechLayer] getName] $x $y]
  }
}

# Pins by edge, then along it from its lower or left end
# lsort is stable, so the second sort keeps the order along each edge.
set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]

set out [open $::env(HANDOFF_DIR)/$::env(TOP)_pins.txt w]
puts $out [format "# %-24s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
foreach pin $pins {
  lassign $pin edge_index along edge name layer x y
  puts $out [format "%-26s %-6s %-6s %10.3f %10.3f" $name $edge $layer [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
close $out
puts "pins: [llength $pins] signal pins written"
