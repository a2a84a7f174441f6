# Signal pins from a reference abstract

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Each signal pin's layer and rectangle, in um from the origin
set reference [open $pin_reference_lef]
set shapes [dict create]
set pin ""
set layer ""
foreach line [split [read $reference] \n] {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $reference

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "pins: $name has no pin in $pin_reference_lef"
  }
  set pin_shapes [dict get $shapes $name]
  if {[llength $pin_shapes] != 1} {
    error "pins: $name has [llength $pin_shapes] rectangles in $pin_reference_lef, one was expected"
  }
  lassign [lindex $pin_shapes 0] layer x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
  incr placed
}

# What the reference has beyond the design's ports is its supplies alone
foreach name [dict keys $shapes] {
  if {$name ni {VDD VSS}} {
    error "pins: $pin_reference_lef has $name, which the design lacks"
  }
}
puts "pins: $placed signal pins placed as in $pin_reference_lef"
