read_db $::env(PNR_DIR)/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top $::env(TOP)
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "handoff_lef: the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]

# Monitor keep-out, from the floorplan's hard placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 1} {
  error "handoff_lef: expected one hard placement blockage for the keep-out, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

set signal_top M7
set supply_layers {M8 M9}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set signal_layers [lrange $routing_layers 0 [lsearch $routing_layers $signal_top]]

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# Shapes over the keep-out, by layer
# Every wire, via and strap of the block that reaches into the keep-out is kept on its metal layers. A via counts
# with its whole outline on both of its layers.
set inside [dict create]
proc keep_shape {layer box} {
  if {[overlaps $box $::keepout]} {
    dict lappend ::inside $layer [clip $box $::keepout]
  }
}

proc keep_via {via box} {
  keep_shape [[$via getBottomLayer] getName] $box
  keep_shape [[$via getTopLayer] getName] $box
}

set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bounds [$wire getBBox]
    if {$bounds eq "NULL" || ![overlaps [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $keepout]} {
      continue
    }
    $wire_shapes begin $wire
    while {[$wire_shapes next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        keep_via $via $box
      } else {
        keep_shape [[$shape getTechLayer] getName] $box
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        keep_via $via $box
      } else {
        keep_shape [[$sbox getTechLayer] getName] $box
      }
    }
  }
}

# Supply straps on the chip's grid layers, which are the supply pins
set straps [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend straps "$net_name $layer" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Obstructions
# M1 to M7 are blocked over the whole block outside the keep-out. Inside it, M1 to M5 stay free for the monitor,
# and the block's own shapes are blocked one track wider on each side, so that a wire of the chip passes them at
# least one free track apart. The grid layers carry nothing but the supply pins.
set outside [list \
  [list 0 0 $width $keep_y0] \
  [list 0 $keep_y1 $width $height] \
  [list 0 $keep_y0 $keep_x0 $keep_y1] \
  [list $keep_x1 $keep_y0 $width $keep_y1]]

proc widened {layer boxes limit} {
  set margin [[[ord::get_db_tech] findLayer $layer] getPitch]
  set merged [dict create]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [clip [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $limit]
    lassign $grown x0 y0 x1 y1
    if {$horizontal} {
      dict lappend merged [list $y0 $y1] [list $x0 $x1]
    } else {
      dict lappend merged [list $x0 $x1] [list $y0 $y1]
    }
  }
  # Shapes on one track merge along it
  set result {}
  dict for {across spans} $merged {
    lassign $across a0 a1
    set spans [lsort -integer -index 0 $spans]
    lassign [lindex $spans 0] start end
    foreach span [lrange $spans 1 end] {
      lassign $span s0 s1
      if {$s0 <= $end} {
        set end [expr {max($end, $s1)}]
      } else {
        lappend result [expr {$horizontal ? [list $start $a0 $end $a1] : [list $a0 $start $a1 $end]}]
        lassign $span start end
      }
    }
    lappend result [expr {$horizontal ? [list $start $a0 $end $a1] : [list $a0 $start $a1 $end]}]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $result]]
}

set obstructions [dict create]
foreach layer $routing_layers {
  set boxes {}
  if {$layer in $signal_layers} {
    lappend boxes {*}$outside
  }
  if {[dict exists $inside $layer]} {
    set own {}
    foreach box [dict get $inside $layer] {
      set pin 0
      foreach net_name {VDD VSS} {
        if {[dict exists $straps "$net_name $layer"]} {
          foreach strap [dict get $straps "$net_name $layer"] {
            lassign $box x0 y0 x1 y1
            lassign $strap sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
              set pin 1
            }
          }
        }
      }
      if {!$pin} {
        lappend own $box
      }
    }
    if {[llength $own]} {
      lappend boxes {*}[widened $layer $own $keepout]
    }
  }
  if {[llength $boxes]} {
    dict set obstructions $layer $boxes
  }
}

# A signal wire on the grid layers would take tracks that the abstract leaves to the chip.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $supply_layers} {
      error "handoff_lef: net [$net getName] has a wire on [[$shape getTechLayer] getName], which the abstract leaves to the chip"
    }
  }
}

# Abstract
set out [open $::env(HANDOFF_DIR)/$top.lef w]
puts $out "# Generated by make handoff (flow/handoff_lef.tcl) from the final layout"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $top"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $top 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [list [$bterm getName] $bterm]
  }
}
foreach entry [lsort -dictionary -index 0 $signal_pins] {
  lassign $entry name bterm
  puts $out "  PIN $name"
  puts $out "    DIRECTION [$bterm getIoType] ;"
  puts $out "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out "      LAYER [[$box getTechLayer] getName] ;"
      puts $out "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

foreach net_name {VDD VSS} use {POWER GROUND} {
  puts $out "  PIN $net_name"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  foreach layer $supply_layers {
    if {![dict exists $straps "$net_name $layer"]} {
      error "handoff_lef: $net_name has no straps on $layer"
    }
    puts $out "      LAYER $layer ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique [dict get $straps "$net_name $layer"]]]] {
      puts $out "        [rect $box]"
    }
  }
  puts $out "    END"
  puts $out "  END $net_name"
}

puts $out "  OBS"
foreach layer $routing_layers {
  if {[dict exists $obstructions $layer]} {
    puts $out "    LAYER $layer ;"
    foreach box [dict get $obstructions $layer] {
      puts $out "      [rect $box]"
    }
  }
}
puts $out "  END"
puts $out "END $top"
puts $out ""
puts $out "END LIBRARY"
close $out

set counts {}
dict for {layer boxes} $obstructions {
  lappend counts "$layer [llength $boxes]"
}
puts "lef: [llength $signal_pins] signal pins, obstructions by layer: [join $counts {, }]"
