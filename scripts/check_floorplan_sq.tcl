# Floorplan, pin and supply targets of the square derivative's layout at one stage
# CHECK_STAGE names the stage (floorplan, place or final, default place); its DEF is read from PNR_DIR.

set repo [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_SETTINGS)] || $::env(FLOW_SETTINGS) eq ""} {
  set ::env(FLOW_SETTINGS) [file join $repo flow settings_sq.tcl]
}
source [file join $repo flow kit.tcl]
source [file join $repo flow settings.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {floorplan place final}} {
  error "check_floorplan: unknown stage '$stage'"
}
read_def $::env(PNR_DIR)/$stage.def
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

switch -- $stage {
  floorplan {set parts "starting utilization, planned channel fill, no supply grid or scan chains yet"}
  final {set parts "utilization with fill apart, supply grid, scan chains, routed signal wires required"}
  default {set parts "utilization, placed channel fill, supply grid, scan chains, signal wires where routed"}
}
puts "stage $stage: $parts"

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc corners_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Whether two boxes share area, or with touch set also an edge or corner
proc meets {a b {touch 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$touch} {
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
  }
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Release 1.0 abstract
# Its pins give the names, directions and layers, and its supply straps the phase of the chip grid.
proc read_abstract {path} {
  set pins [dict create]
  set pin ""
  set layer ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {direction "" rects {}}
      }
      DIRECTION {
        if {$pin ne ""} {
          dict set pins $pin direction [lindex $words 1]
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne ""} {
          dict with pins $pin {
            lappend rects [list $layer {*}[lrange $words 1 4]]
          }
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $file
  return $pins
}

set reference_lef [expr {[info exists ::env(RELEASE_LEF)] ? $::env(RELEASE_LEF) : [file join $repo views pbuf.lef]}]
set reference [read_abstract $reference_lef]
if {[dict size $reference] == 0} {
  error "check_floorplan: no pins read from $reference_lef"
}

# Settings against the specification's targets
set targets {
  core_utilization 0.46
  keepout_area_share 0.1
  keepout_center_share 0.333333
  min_row_length 14.0
  scan_core_chains 15
  scan_ring_chain 15
}
dict for {name target} $targets {
  if {abs([set $name] - $target) > 1e-5} {
    fail "setting $name is [set $name], the target is $target"
  }
}
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set top [lindex [split $layers -] end]
  if {![regexp {^M([1-7])$} $top]} {
    fail "setting $name reaches $top, above M7"
  }
}
pass "settings hold the targets"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
lassign [corners_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "the database has no rows"
  set site_width 0.054
  set row_height 0.27
} else {
  set site [[lindex $rows 0] getSite]
  set site_width [um [$site getWidth]]
  set row_height [um [$site getHeight]]
}
if {abs($die_width - $die_height) >= $row_height || $die_area > 66800.0} {
  fail [format "outline is %.3f x %.3f um (%.1f um2), not square within %.2f um or above 66800 um2" \
    $die_width $die_height $die_area $row_height]
} else {
  pass [format "outline %.3f x %.3f um, %.1f um2, sides %.3f um apart" $die_width $die_height $die_area \
    [expr {abs($die_width - $die_height)}]]
}

# Utilization
set fill_masters [dict create]
foreach name $fill_cells {
  dict set fill_masters $name 1
}
array set scan_twin $scan_flop_map
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set fill_area 0.0
set fill_count 0
set macros {}
set cells {}
array set tile_area {0 0.0 1 0.0 2 0.0 3 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getName] eq $tap_master} {
    set physical_area [expr {$physical_area + $area}]
  } elseif {[dict exists $fill_masters [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    # A tile's area counts its plain flops as the scan flops that the scan stage makes of them.
    if {[regexp {^u_tile_(\d+)\.} [plain [$inst getName]] -> tile] && [info exists tile_area($tile)]} {
      if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> flop flavour] && [info exists scan_twin($flop)]} {
        set twin [[ord::get_db] findMaster $scan_twin($flop)_$flavour]
        if {$twin ne "NULL"} {
          set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
      }
      set tile_area($tile) [expr {$tile_area($tile) + $area}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_taps [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set fill_note ""
if {$fill_count > 0} {
  set fill_note [format ", fill apart %.2f%% in %d cells" [expr {100.0 * $fill_area / $core_area}] $fill_count]
}
if {$stage eq "floorplan" && abs($utilization - 100.0 * $core_utilization) > 0.5} {
  fail [format "starting utilization is %.2f%%, the target is about %.0f%%" $utilization [expr {100 * $core_utilization}]]
} elseif {$utilization_taps > 70.0} {
  fail [format "utilization with taps is %.1f%%, above 70%%%s" $utilization_taps $fill_note]
} else {
  pass [format "utilization %.2f%% (with taps %.2f%%)%s" $utilization $utilization_taps $fill_note]
}

# Keep-out
# The floorplan's square: a tenth of the outline about (W/3, H/2), snapped outward to the sites and rows.
set side [expr {sqrt($keepout_area_share * $die_area)}]
set centre_x [expr {$die_width * $keepout_center_share}]
set centre_y [expr {$die_height / 2.0}]
set planned [list [snap_down [expr {$centre_x - $side / 2.0}] $core_x0 $site_width] \
  [snap_down [expr {$centre_y - $side / 2.0}] $core_y0 $row_height] \
  [snap_up [expr {$centre_x + $side / 2.0}] $core_x0 $site_width] \
  [snap_up [expr {$centre_y + $side / 2.0}] $core_y0 $row_height]]
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
if {[llength $keepout] != 1} {
  fail "[llength $keepout] hard placement blockages, one expected"
  set keepout [lmap value $planned {expr {round($value * $dbu)}}]
} else {
  set keepout [corners [lindex $keepout 0]]
}
lassign [lmap value $keepout {um $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set share [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) / $die_area}]
foreach found [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] expected $planned {
  if {abs($found - $expected) > 0.0015} {
    fail [format "keep-out (%.3f %.3f) (%.3f %.3f) is not the planned square (%.3f %.3f) (%.3f %.3f)" \
      $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 {*}$planned]
    break
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [corners $box] x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  if {$x0 <= $kx0 && $y0 <= $ky0 && $x1 >= $kx1 && $y1 >= $ky1} {
    lappend blocked $layer
  }
  if {$layer ni {M1 M2 M3 M4 M5} && [meets [corners $box] $keepout]} {
    fail "keep-out has a routing blockage on $layer, which must stay open across it"
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $blocked} {
    fail "keep-out has no routing blockage on $layer"
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [meets [corners [$inst getBBox]] $keepout]} {
    fail "[plain [$inst getName]] lies in the keep-out"
    incr inside
  }
}
foreach row $rows {
  if {[meets [corners [$row getBBox]] $keepout]} {
    fail "row [$row getName] enters the keep-out"
  }
}
pass [format "keep-out (%.3f %.3f) (%.3f %.3f), %.2f x %.2f um, %.4f of the outline, centre (%.3f %.3f) for (%.3f %.3f)" \
  $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 [expr {$keepout_x1 - $keepout_x0}] \
  [expr {$keepout_y1 - $keepout_y0}] $share [expr {($keepout_x0 + $keepout_x1) / 2.0}] \
  [expr {($keepout_y0 + $keepout_y1) / 2.0}] $centre_x $centre_y]

# Routed signal wires
# The decoder gives each path's layer, then its points, vias and patches. A segment runs between successive points
# on one layer, out to half the width past each end unless the point gives its own extension, and a via sits at the
# point before it and moves the path to the via's other layer.
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  set layer_name($layer) [$layer getName]
  set half_width($layer) [expr {[$layer getWidth] / 2.0}]
}
set decoder [odb::dbWireDecoder]
set wire_counts {segments 0 vias 0 patches 0}

proc via_shapes {via} {
  if {![info exists ::via_cache($via)]} {
    set low {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M1 M2 M3 M4 M5}} {
        lappend low [list $layer {*}[corners $box]]
      }
    }
    set ::via_cache($via) [list [[$via getTopLayer] getName] $low]
  }
  return $::via_cache($via)
}

proc wire_fault {wire} {
  global decoder layer_name half_width
  lassign $::keepout kx0 ky0 kx1 ky1
  set segments 0
  set vias 0
  set patches 0
  set started 0
  set layer ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$started && ($x != $previous_x || $y != $previous_y)} {
        incr segments
        if {!$allowed} {
          return "is routed on $name, above M7"
        }
        if {$low} {
          if {$y == $previous_y} {
            set x0 [expr {min($previous_x - $previous_extension, $x - $extension)}]
            set x1 [expr {max($previous_x + $previous_extension, $x + $extension)}]
            set y0 [expr {$y - $half}]
            set y1 [expr {$y + $half}]
          } elseif {$x == $previous_x} {
            set x0 [expr {$x - $half}]
            set x1 [expr {$x + $half}]
            set y0 [expr {min($previous_y - $previous_extension, $y - $extension)}]
            set y1 [expr {max($previous_y + $previous_extension, $y + $extension)}]
          } else {
            set margin [expr {max($half, $extension, $previous_extension)}]
            set x0 [expr {min($previous_x, $x) - $margin}]
            set x1 [expr {max($previous_x, $x) + $margin}]
            set y0 [expr {min($previous_y, $y) - $margin}]
            set y1 [expr {max($previous_y, $y) + $margin}]
          }
          if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            return "runs on $name in the keep-out"
          }
        }
      }
      set previous_x $x
      set previous_y $y
      set previous_extension $extension
      set started 1
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      incr vias
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign [via_shapes $via] top shapes
      if {![regexp {^M[1-7]$} $top]} {
        return "has a via up to $top, above M7"
      }
      foreach shape $shapes {
        lassign $shape via_layer x0 y0 x1 y1
        if {$previous_x + $x0 < $kx1 && $kx0 < $previous_x + $x1
            && $previous_y + $y0 < $ky1 && $ky0 < $previous_y + $y1} {
          return "has a via on $via_layer in the keep-out"
        }
      }
      set layer [$decoder getLayer]
      set name $layer_name($layer)
      set half $half_width($layer)
      set allowed [regexp {^M[1-7]$} $name]
      set low [expr {$name in {M1 M2 M3 M4 M5}}]
      set previous_extension $half
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      incr patches
      if {!$allowed} {
        return "is routed on $name, above M7"
      }
      lassign [$decoder getRect] x0 y0 x1 y1
      if {$low && $previous_x + $x0 < $kx1 && $kx0 < $previous_x + $x1
          && $previous_y + $y0 < $ky1 && $ky0 < $previous_y + $y1} {
        return "runs on $name in the keep-out"
      }
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      if {[$rule getLayer] eq $layer} {
        set half [expr {[$rule getWidth] / 2.0}]
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set name $layer_name($layer)
      set half $half_width($layer)
      set allowed [regexp {^M[1-7]$} $name]
      set low [expr {$name in {M1 M2 M3 M4 M5}}]
      set started 0
      # A branch starts at its junction point, except over a virtual wire, which has no metal.
      if {$opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
        lassign [$wire getCoord [$decoder getJunctionValue]] previous_x previous_y
        set previous_extension $half
        set started 1
      }
    }
  }
  dict incr ::wire_counts segments $segments
  dict incr ::wire_counts vias $vias
  dict incr ::wire_counts patches $patches
  return ""
}

set routed_nets 0
set faulty_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6}} {
        continue
      }
      if {[meets [corners $box] $keepout]} {
        fail "[$net getName] has a $layer strap in the keep-out"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set fault [wire_fault $wire]
    if {$fault ne ""} {
      fail "[$net getName] $fault"
      incr faulty_nets
    }
  }
}
if {$stage eq "final" && $routed_nets == 0} {
  fail "no signal net is routed in the final database"
}
if {$routed_nets > 0 && $faulty_nets == 0} {
  pass [format "routed wires of %d nets (%d segments, %d vias, %d patches) up to M7 and above M5 in the keep-out" \
    $routed_nets {*}[dict values $wire_counts]]
} elseif {$routed_nets == 0} {
  pass "no routed signal wires at this stage"
}

# Bank macros
# Upright only: a turned macro puts all its pins on one M4 track. R0 and MX have the pin edge on the west, MY and
# R180 on the east.
set upright {R0 west MX west MY east R180 east}
set macro_boxes {}
set upright_count 0
set tiles [dict create]
foreach inst $macros {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master || ![regexp $bank_name_pattern $name -> tile bank]} {
    fail "macro $name is not a bank SRAM"
    continue
  }
  if {abs([um [$master getWidth]] - 16.72) > 0.001 || abs([um [$master getHeight]] - 84.0) > 0.001} {
    fail "macro $name is [um [$master getWidth]] x [um [$master getHeight]] um, not 16.72 x 84"
  }
  set orient [$inst getOrient]
  if {![dict exists $upright $orient]} {
    fail "macro $name is $orient, not upright (R0, MY, MX or R180)"
    set pin_edge none
  } else {
    set pin_edge [dict get $upright $orient]
    incr upright_count
  }
  set box [corners_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.0005 || $y0 < $core_y0 - 0.0005 || $x1 > $core_x1 + 0.0005 || $y1 > $core_y1 + 0.0005} {
    fail [format "macro %s (%.3f %.3f) (%.3f %.3f) leaves the core" $name {*}$box]
  }
  if {[meets [corners [$inst getBBox]] $keepout]} {
    fail "macro $name overlaps the keep-out"
  }
  foreach {other other_box} $macro_boxes {
    if {[meets $box $other_box]} {
      fail "macro $name overlaps macro $other"
    }
  }
  lappend macro_boxes $name $box
  dict lappend tiles $tile [list $name $x0 $y0 $x1 $y1 $pin_edge]
}
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, 16 expected"
}

# Macro rows: eight flush with each core edge, within one M4 pin pitch
set flush 0.049
set row_macros {south {} north {}}
foreach {name box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$y0 - $core_y0 <= $flush} {
    dict lappend row_macros south [list $name {*}$box]
  } elseif {$core_y1 - $y1 <= $flush} {
    dict lappend row_macros north [list $name {*}$box]
  } else {
    fail [format "macro %s (y %.3f to %.3f) is flush with neither core edge" $name $y0 $y1]
  }
}
set band_y0 $core_y0
set band_y1 $core_y1
foreach row {south north} {
  set count [llength [dict get $row_macros $row]]
  if {$count != 8} {
    fail "the $row macro row holds $count macros, 8 expected"
  }
}
if {[llength [dict get $row_macros south]] > 0 && [llength [dict get $row_macros north]] > 0} {
  set band_y0 [tcl::mathfunc::max {*}[lmap entry [dict get $row_macros south] {lindex $entry 4}]]
  set band_y1 [tcl::mathfunc::min {*}[lmap entry [dict get $row_macros north] {lindex $entry 2}]]
}
pass [format "macros: %d of %d upright, south row y %.3f to %.3f, north row y %.3f to %.3f, middle band %.3f um" \
  $upright_count [llength $macros] $core_y0 $band_y0 $band_y1 $core_y1 [expr {$band_y1 - $band_y0}]]

# Tile channels
# A channel lies between a macro whose pins face east and the next macro east of it in the same tile, whose pins
# face west. Its fill is the floorplan's plan (half the tile's cells) before placement and the cells placed in it
# after. Only rows of their whole height within the channel count, since the macro row's edge is off the row grid
# and the row across it reaches into the middle band.
proc row_area_in {x0 y0 x1 y1} {
  set area 0.0
  foreach row $::rows {
    lassign [corners_um [$row getBBox]] rx0 ry0 rx1 ry1
    set w [expr {min($rx1, $x1) - max($rx0, $x0)}]
    if {$w > 0 && $ry0 >= $y0 - 0.0005 && $ry1 <= $y1 + 0.0005} {
      set area [expr {$area + $w * ($ry1 - $ry0)}]
    }
  }
  return $area
}

set channels {}
foreach tile [lsort -integer [dict keys $tiles]] {
  set members [lsort -real -index 1 [dict get $tiles $tile]]
  set found 0
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] west_name - y0 x0 y1 west_edge
    lassign [lindex $members [expr {$index + 1}]] east_name x1 - - - east_edge
    if {$west_edge eq "east" && $east_edge eq "west"} {
      lappend channels [list $tile $found $west_name $east_name $x0 $y0 $x1 $y1]
      incr found
    }
  }
  if {$found != 2} {
    fail "tile $tile has $found of its 2 channels between facing macros"
  }
}
set placed_in [dict create]
if {$stage ne "floorplan"} {
  foreach inst $cells {
    lassign [corners_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach channel $channels {
      lassign $channel tile index - - cx0 cy0 cx1 cy1
      if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
        set key "$tile $index"
        dict set placed_in $key [expr {([dict exists $placed_in $key] ? [dict get $placed_in $key] : 0.0) + $area}]
        break
      }
    }
  }
}
foreach channel $channels {
  lassign $channel tile index west_name east_name x0 y0 x1 y1
  set area [row_area_in $x0 $y0 $x1 $y1]
  if {$area <= 0.0} {
    fail [format "tile %d channel %d has no rows (x %.3f to %.3f, between %s and %s)" \
      $tile $index $x0 $x1 $west_name $east_name]
    continue
  }
  if {$stage eq "floorplan"} {
    set filled [expr {$tile_area($tile) / 2.0}]
    set source "half the tile's cells"
  } else {
    set filled [expr {[dict exists $placed_in "$tile $index"] ? [dict get $placed_in "$tile $index"] : 0.0}]
    set source "placed cells"
  }
  if {$filled > $area} {
    fail [format "tile %d channel %d holds %.1f um2 of rows for %.1f um2 of %s" $tile $index $area $filled $source]
    continue
  }
  pass [format "channel: tile %d channel %d x %.3f to %.3f (%.3f um), rows %.1f um2, %s %.1f um2, fill %.1f%%" \
    $tile $index $x0 $x1 [expr {$x1 - $x0}] $area $source $filled [expr {100.0 * $filled / $area}]]
}

# Rows
set shortest ""
foreach row $rows {
  set length [um [[$row getBBox] dx]]
  if {$length < $min_row_length - 0.001} {
    fail [format "row %s is %.3f um long, under %.1f" [$row getName] $length $min_row_length]
  }
  if {$shortest eq "" || $length < $shortest} {
    set shortest $length
  }
}
if {$shortest ne ""} {
  pass [format "rows: %d, the shortest %.3f um" [llength $rows] $shortest]
}

# Pins against release 1.0's names, directions and layers
set pin_box [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![dict exists $reference $name]} {
    fail "port $name is not a port of release 1.0"
    continue
  }
  if {[$bterm getIoType] ne [dict get $reference $name direction]} {
    fail "port $name is [$bterm getIoType], release 1.0 has [dict get $reference $name direction]"
  }
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set expected [lsort -unique [lmap rect [dict get $reference $name rects] {lindex $rect 0}]]
  set layers {}
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach layer $layers {
      if {$layer ni $expected} {
        fail "supply pin $name is on $layer, release 1.0 has [join $expected {, }]"
      }
    }
    continue
  }
  if {$layers ne $expected} {
    fail "port $name is on [join $layers {, }], release 1.0 has [join $expected {, }]"
  }
  dict set pin_box $name [corners_um [[lindex [[lindex $pins 0] getBoxes] 0] getBox]]
}
# The supply pins come with the grid, after the floorplan stage.
dict for {name -} $reference {
  if {$stage eq "floorplan" && $name in {VDD VSS}} {
    continue
  }
  if {[$block findBTerm $name] eq "NULL"} {
    fail "release 1.0 port $name is missing"
  }
}

# Pin edges
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.0005} {
    return west
  } elseif {$x1 >= $::die_width - 0.0005} {
    return east
  } elseif {$y1 >= $::die_height - 0.0005} {
    return north
  } elseif {$y0 <= 0.0005} {
    return south
  }
  return inside
}

proc centre {name axis} {
  lassign [dict get $::pin_box $name] x0 y0 x1 y1
  return [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
}

set edge_count [dict create west 0 east 0 north 0 south 0]
dict for {name box} $pin_box {
  set edge [edge_of $box]
  if {[string match ing_* $name]} {
    set expected west
  } elseif {[string match egr_* $name]} {
    set expected east
  } elseif {[string match qm_* $name]} {
    set expected north
  } else {
    set expected south
  }
  if {$edge ne $expected} {
    fail "port $name is on the $edge edge, not the $expected"
    continue
  }
  dict incr edge_count $edge
  if {$expected in {west east}} {
    set y [centre $name y]
    if {$y < $band_y0 || $y > $band_y1} {
      fail [format "port %s at y %.3f is outside the middle band (%.3f to %.3f)" $name $y $band_y0 $band_y1]
    }
  }
}
pass "pins: [dict size $pin_box] signal pins, [join [lmap {edge count} $edge_count {list $edge $count}] {, }]"

# Bus order and spans
# The spans are those that the floorplan gives: four lanes of the middle band within the macro halo, lane 0 at the
# top, and each north or south bus its own stretch of two M5 tracks a pin, in the order given, about its row's gap.
proc ordered {pins axis label} {
  set previous ""
  foreach name $pins {
    if {![dict exists $::pin_box $name]} {
      fail "$label pin $name has no pin"
      return 0
    }
    set value [centre $name $axis]
    if {$previous ne "" && ($axis eq "y" ? $value >= $previous_value : $value <= $previous_value)} {
      fail [format "%s pin %s at %s %.3f is not %s %s at %.3f" $label $name $axis $value \
        [expr {$axis eq "y" ? "below" : "east of"}] $previous $previous_value]
      return 0
    }
    set previous $name
    set previous_value $value
  }
  return 1
}

proc within {pins axis from to label} {
  foreach name $pins {
    if {![dict exists $::pin_box $name]} {
      continue
    }
    set value [centre $name $axis]
    if {$value < $from - 0.0015 || $value > $to + 0.0015} {
      fail [format "%s pin %s at %s %.3f is outside its span %.3f to %.3f" $label $name $axis $value $from $to]
    }
  }
}

set band_pin_y0 [expr {$band_y0 + $macro_row_halo}]
set band_pin_y1 [expr {$band_y1 - $macro_row_halo}]
set lane_height [expr {($band_pin_y1 - $band_pin_y0) / 4.0}]
set ingress_order {}
set egress_order {}
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$band_pin_y1 - $lane * $lane_height}]
  set bottom [expr {$top - $lane_height}]
  set ingress [list ing_valid\[$lane\] ing_last\[$lane\] ing_ready\[$lane\]]
  set egress [list egr_valid\[$lane\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend ingress ing_data\[[expr {128 * $lane + $bit}]\]
    lappend egress egr_data\[[expr {128 * $lane + $bit}]\]
  }
  within $ingress y $bottom $top "ingress lane $lane"
  within $egress y $bottom $top "egress lane $lane"
  lappend ingress_order {*}$ingress
  lappend egress_order {*}$egress
}
set lane_pins [concat $ingress_order $egress_order]
dict for {name box} $pin_box {
  if {[regexp {^(ing|egr)_} $name] && $name ni $lane_pins} {
    fail "port $name belongs to no ingress or egress lane"
  }
}
set ordered_count 0
foreach {label pins} [list ingress $ingress_order egress $egress_order] {
  if {[ordered $pins y $label]} {
    incr ordered_count
  }
}

# Tile gaps of each macro row, between its west tile's macros and its east tile's
foreach row {south north} {
  set gap_x0($row) ""
  set by_tile [dict create]
  foreach entry [dict get $row_macros $row] {
    lassign $entry name x0 - x1
    regexp $bank_name_pattern $name -> tile
    dict lappend by_tile $tile [list $x0 $x1]
  }
  if {[dict size $by_tile] != 2} {
    fail "the $row macro row holds [dict size $by_tile] tiles, 2 expected"
    continue
  }
  set spans [lsort -real -index 0 [lmap {tile boxes} $by_tile {
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
  }]]
  set gap_x0($row) [lindex $spans 0 1]
  set gap_x1($row) [lindex $spans 1 0]
}

proc bus_pins {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
}

set pin_step [expr {2.0 * 0.048}]
proc bus_spans {middle buses label} {
  set total 0
  foreach bus $buses {
    incr total [llength [bus_pins $bus]]
  }
  set x [expr {$middle - $total * $::pin_step / 2.0}]
  set placed {}
  foreach bus $buses {
    set pins [bus_pins $bus]
    if {[llength $pins] == 0} {
      fail "$label bus $bus has no ports"
      continue
    }
    set x1 [expr {$x + [llength $pins] * $::pin_step}]
    within $pins x $x $x1 "$label bus $bus"
    if {[ordered $pins x "$label bus $bus"]} {
      incr ::ordered_count
    }
    lappend placed {*}$pins
    set x $x1
  }
  return $placed
}

set north_buses {qm_free_valid* qm_free_ready* qm_free_row* qm_rd_valid* qm_rd_bank* qm_rd_row* qm_hdl_valid*
  qm_hdl_last* qm_hdl_bank* qm_hdl_row* qm_hdl_pkt* qm_hdl_cell* qm_hdl_oport*}
set south_west_buses {ring_in_valid* ring_in_data* ring_clk ring_rst_n rst_n}
set south_east_buses {test_mode scan_en scan_in* scan_out* ring_out_valid* ring_out_data*}
set spanned {}
if {$gap_x0(north) ne ""} {
  set north_middle [expr {($gap_x0(north) + $gap_x1(north)) / 2.0}]
  lappend spanned {*}[bus_spans $north_middle $north_buses north]
}
if {$gap_x0(south) ne ""} {
  set south_middle [expr {($gap_x0(south) + $gap_x1(south)) / 2.0}]
  set clock_x [snap_down $south_middle 0.0 0.048]
  within clk x [expr {$clock_x - 0.048}] [expr {$clock_x + 0.048}] "core clock"
  lappend spanned clk
  set west_count [llength [concat {*}[lmap bus $south_west_buses {bus_pins $bus}]]]
  set east_count [llength [concat {*}[lmap bus $south_east_buses {bus_pins $bus}]]]
  lappend spanned {*}[bus_spans [expr {$south_middle - 1.0 - $west_count * $pin_step / 2.0}] $south_west_buses south]
  lappend spanned {*}[bus_spans [expr {$south_middle + 1.0 + $east_count * $pin_step / 2.0}] $south_east_buses south]
}
dict for {name box} $pin_box {
  if {![regexp {^(ing|egr)_} $name] && $name ni $spanned} {
    fail "port $name belongs to no north or south bus"
  }
}
if {$gap_x0(north) ne "" && $gap_x0(south) ne ""} {
  pass [format "pin spans: lanes of %.3f um from y %.3f down, north gap x %.3f to %.3f, south gap x %.3f to %.3f, %d buses in bit order" \
    $lane_height $band_pin_y1 $gap_x0(north) $gap_x1(north) $gap_x0(south) $gap_x1(south) $ordered_count]
}

# Supply straps
# Every M8 and M9 strap of the chip grid's width lies on the phase of release 1.0's supply pins, measured from the
# die origin, and runs from one die edge to the other, at every pitch that the core holds.
if {$stage ne "floorplan"} {
  set strap_count 0
  set phase_note {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![dict exists $reference $net_name]} {
      fail "no $net_name net or release 1.0 pin"
      continue
    }
    foreach layer {M8 M9} {
      set phases {}
      foreach rect [dict get $reference $net_name rects] {
        lassign $rect rect_layer x0 y0 x1 y1
        if {$rect_layer eq $layer} {
          set position [expr {$layer eq "M8" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
          lappend phases [format %.3f [expr {fmod($position, $chip_grid_pitch)}]]
        }
      }
      set phases [lsort -unique $phases]
      if {[llength $phases] != 1} {
        fail "release 1.0 gives $net_name on $layer [llength $phases] phases"
        continue
      }
      set phase [lindex $phases 0]
      set found {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          lassign [corners_um $box] x0 y0 x1 y1
          if {$layer eq "M8"} {
            set position [expr {($y0 + $y1) / 2.0}]
            set width [expr {$y1 - $y0}]
            set reach [expr {$x0 <= 0.0005 && $x1 >= $die_width - 0.0005}]
          } else {
            set position [expr {($x0 + $x1) / 2.0}]
            set width [expr {$x1 - $x0}]
            set reach [expr {$y0 <= 0.0005 && $y1 >= $die_height - 0.0005}]
          }
          if {abs($width - $chip_grid_width) > 0.001} {
            continue
          }
          set offset [expr {fmod($position, $chip_grid_pitch)}]
          if {abs($offset - $phase) > 0.0015} {
            fail [format "%s %s strap at %.3f is %.3f um into the pitch from the die origin, release 1.0 has %.3f" \
              $net_name $layer $position $offset $phase]
          }
          if {!$reach} {
            fail [format "%s %s strap at %.3f does not run from die edge to die edge" $net_name $layer $position]
          }
          lappend found [format %.3f $position]
        }
      }
      set low [expr {$layer eq "M8" ? $core_y0 : $core_x0}]
      set high [expr {$layer eq "M8" ? $core_y1 : $core_x1}]
      set half [expr {$chip_grid_width / 2.0}]
      set missing {}
      for {set position $phase} {$position + $half <= $high + 0.0005} {set position [expr {$position + $chip_grid_pitch}]} {
        if {$position - $half >= $low - 0.0005 && [format %.3f $position] ni $found} {
          lappend missing [format %.3f $position]
        }
      }
      if {[llength $missing] > 0} {
        fail "$net_name has no $layer strap at [join $missing {, }]"
      }
      incr strap_count [llength [lsort -unique $found]]
      lappend phase_note "$net_name $layer $phase"
    }
  }
  pass [format "supply: %d M8 and M9 straps on the %.1f um pitch from the die origin (%s)" $strap_count \
    $chip_grid_pitch [join $phase_note {, }]]
}

# Scan chains
if {$stage ne "floorplan"} {
  proc repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
  }

  # Follows a net through repeaters to the scan inputs and ports that it reaches.
  proc scan_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[repeater $inst]} {
        foreach iterm_out [$inst getITerms] {
          if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
            lappend found {*}[scan_sinks [$iterm_out getNet]]
          }
        }
      } elseif {$pin eq "SI"} {
        lappend found [list inst $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    return $found
  }

  set ring [dict create]
  foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring [plain [get_full_name $cell]] 1
  }
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [plain [$inst getName]] 0
    }
    foreach pattern $scan_excluded_patterns {
      if {[string match $pattern [plain [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
        fail "reset synchronizer flop [plain [$inst getName]] is a scan flop"
      }
    }
  }
  for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set net [$scan_in getNet]
    set members {}
    set end ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        fail "chain $chain forks or stops after [llength $members] flops ([llength $sinks] scan sinks)"
        break
      }
      lassign [lindex $sinks 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      set name [plain [$object getName]]
      if {[dict get $scan_flops $name]} {
        fail "flop $name is on two chains or a loop"
        break
      }
      dict set scan_flops $name 1
      lappend members $object
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "flop $name has no output"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at '$end', not scan_out\[$chain\]"
    }
    set wrong 0
    foreach inst $members {
      set in_ring [dict exists $ring [plain [$inst getName]]]
      if {$in_ring != ($chain == $scan_ring_chain)} {
        incr wrong
      }
    }
    if {$wrong > 0} {
      fail "chain $chain holds $wrong flops of the other clock"
    }
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      if {![string match $sync_first_stage_pattern [plain [$inst getName]]]} {
        continue
      }
      set next [lindex $members [expr {$index + 1}]]
      set feeds 0
      set pending [list [[$inst findITerm QN] getNet]]
      while {$next ne "" && $pending ne {}} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[repeater [$iterm getInst]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
          } elseif {[$iterm getInst] eq $next && [[$iterm getMTerm] getName] eq "D"} {
            set feeds 1
          }
        }
      }
      if {!$feeds} {
        fail "synchronizer first stage [plain [$inst getName]] is not followed by its second stage in chain $chain"
      }
    }
    set counts($chain) [llength $members]
  }
  set unchained 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr unchained
    }
  }
  if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
  }

  # Every scan enable comes from the scan_en port, through repeaters at most
  proc source_port {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [repeater [$iterm getInst]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [source_port [$input getNet]]
          }
        }
      }
    }
    return ""
  }
  set stray 0
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL"} {
        incr stray
      } elseif {![dict exists $sources $net]} {
        dict set sources $net [source_port $net]
      }
      if {$net ne "NULL" && [dict get $sources $net] ne "scan_en"} {
        incr stray
      }
    }
  }
  if {$stray > 0} {
    fail "$stray scan flops have a scan enable that does not come from scan_en"
  }
  pass "chains: [lmap chain [lsort -integer [array names counts]] {set counts($chain)}]"
}

# Result
if {[llength $failures] > 0} {
  puts "check_floorplan $stage: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan $stage: PASS"
