# Floorplan and scan targets of a stage's layout
# CHECK_STAGE names the stage (floorplan, place or final, default place); its DEF is read from PNR_DIR.

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
read_def $::env(PNR_DIR)/$stage.def
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# Parts by stage
# The floorplan is held to the starting utilization and has no chains yet. Fill is counted apart from the cells at
# every stage, and signal wires are tested wherever the database has them, which the final one must.
switch -- $stage {
  floorplan {set parts "starting utilization, no scan chains yet"}
  final {set parts "utilization with fill apart, scan chains, routed signal wires required"}
  default {set parts "utilization, scan chains, signal wires where routed"}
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

# Settings against the specification's targets
set targets {
  core_utilization 0.46
  die_aspect 2.0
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
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {abs($die_width / $die_height - 2.0) > 0.005} {
  fail [format "outline is %.3f x %.3f um, not 2:1" $die_width $die_height]
} else {
  pass [format "outline %.3f x %.3f um" $die_width $die_height]
}

# Utilization
set fill_masters [dict create]
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set fill_area 0.0
set fill_count 0
set macros {}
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
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_taps [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set fill_note ""
if {$fill_count > 0} {
  set fill_note [format ", fill apart %.2f%% in %d cells" [expr {100.0 * $fill_area / $core_area}] $fill_count]
}
if {$stage eq "floorplan" && abs($utilization - 100.0 * $core_utilization) > 0.5} {
  fail [format "starting utilization is %.2f%%, the target is %.0f%%" $utilization [expr {100 * $core_utilization}]]
} elseif {$utilization_taps > 70.0} {
  fail [format "utilization with taps is %.1f%%, above 70%%%s" $utilization_taps $fill_note]
} else {
  pass [format "utilization %.2f%% (with taps %.2f%%)%s" $utilization $utilization_taps $fill_note]
}

# Keep-out
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
if {[llength $keepout] != 1} {
  fail "[llength $keepout] hard placement blockages, one expected"
  set keepout {0 0 0 0}
} else {
  set keepout [corners [lindex $keepout 0]]
}
lassign [lmap value $keepout {um $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set side_x [expr {$keepout_x1 - $keepout_x0}]
set side_y [expr {$keepout_y1 - $keepout_y0}]
set share [expr {$side_x * $side_y / ($die_width * $die_height)}]
if {abs($side_x - $side_y) > 0.6 || $share < 0.1 || $share > 0.102} {
  fail [format "keep-out is %.2f x %.2f um, %.4f of the outline" $side_x $side_y $share]
}
if {abs(($keepout_x0 + $keepout_x1) / 2.0 - $die_width / 3.0) > 0.5
    || abs(($keepout_y0 + $keepout_y1) / 2.0 - $die_height / 2.0) > 0.5} {
  fail "keep-out is not centred at (W/3, H/2)"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [corners $box] x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  if {$x0 <= $kx0 && $y0 <= $ky0 && $x1 >= $kx1 && $y1 >= $ky1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $blocked} {
    fail "keep-out has no routing blockage on $layer"
  }
}
foreach layer {M6 M7} {
  if {$layer in $blocked} {
    fail "keep-out blocks $layer, which must cross it"
  }
}
foreach inst [$block getInsts] {
  if {[meets [corners [$inst getBBox]] $keepout]} {
    fail "[plain [$inst getName]] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[meets [corners [$row getBBox]] $keepout]} {
    fail "row [$row getName] enters the keep-out"
  }
}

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
pass [format "keep-out (%.3f %.3f) (%.3f %.3f)" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
if {$routed_nets > 0 && $faulty_nets == 0} {
  pass [format "routed wires of %d nets (%d segments, %d vias, %d patches) up to M7 and above M5 in the keep-out" \
    $routed_nets {*}[dict values $wire_counts]]
}

# Bank macros
# A level whose banks are two halves (sram_halves) stands four halves a column: stacked, half 0 below half 1 in the
# bank's place, or split, the low halves of the tile's four banks in its west column and the high halves in its east
# column, bank 0 at the south. Every macro stands upright with its pins on the channel side and on the M4 tracks.
set halves [info exists sram_halves]
set arrangement [expr {$halves ? $sram_halves : "full-width"}]
set macro_failures [llength $failures]
if {$halves && $sram_halves ni {stacked split}} {
  fail "setting sram_halves is $sram_halves, not stacked or split"
}
set column_macros [expr {$halves ? 4 : 2}]
set expected_macros [expr {$halves ? 32 : 16}]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set columns [dict create]
set banks [dict create]
set tile_x [dict create]
foreach inst $macros {
  set name [plain [$inst getName]]
  set half 0
  if {[[$inst getMaster] getName] ne $sram_master || ![regexp $bank_name_pattern $name -> tile bank]
      || ($halves && ![regexp {half_(\d+)$} $name -> half])} {
    fail "macro $name is not a bank SRAM"
    continue
  }
  set bank [expr {$bank % 4}]
  if {[dict exists $banks "$tile $bank $half"] || $tile > 3 || $half > 1} {
    fail "macro $name repeats a bank or lies outside tiles 0 to 3"
    continue
  }
  dict set banks "$tile $bank $half" $name
  if {$arrangement eq "split"} {
    set side [expr {$half == 0 ? "west" : "east"}]
    set slot $bank
  } else {
    set side [expr {$bank < 2 ? "west" : "east"}]
    set slot [expr {$column_macros / 2 * ($bank % 2) + $half}]
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "macro $name is $orient, not upright"
  }
  set astray 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$side eq "west" ? [$pin xMax] != [$box xMax] : [$pin xMin] != [$box xMin]} {
      incr astray
    }
    set doubled [expr {[$pin yMin] + [$pin yMax]}]
    if {$doubled % 2 != 0 || ![dict exists $m4_tracks [expr {$doubled / 2}]]} {
      incr off_track
    }
  }
  if {$astray > 0} {
    fail "macro $name is $orient, so $astray of its pins do not face the channel from its $side column"
  }
  if {$off_track > 0} {
    fail "macro $name has $off_track pins off the M4 tracks"
  }
  dict lappend columns "$tile $side" [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    $name $slot $bank $half]
  dict lappend tile_x $tile [um [$box xMin]]
  if {[meets [corners $box] $keepout 1]} {
    fail "macro $name touches the keep-out"
  }
}
if {[llength $macros] != $expected_macros} {
  fail "[llength $macros] macros, $expected_macros expected"
}
set macro_boxes [lmap inst $macros {corners [$inst getBBox]}]
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    if {[meets [lindex $macro_boxes $first] [lindex $macro_boxes $second]]} {
      fail "macros [plain [[lindex $macros $first] getName]] and [plain [[lindex $macros $second] getName]] overlap"
    }
  }
}
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
for {set tile 0} {$tile < 4} {incr tile} {
  if {![dict exists $columns "$tile west"] || ![dict exists $columns "$tile east"]} {
    fail "tile $tile lacks a column"
    continue
  }
  set column_count 0
  foreach side {west east} {
    set stack [lsort -real -index 1 [dict get $columns "$tile $side"]]
    if {[llength $stack] != $column_macros} {
      fail "tile $tile $side column holds [llength $stack] macros, $column_macros expected"
      continue
    }
    incr column_count
    set failed [llength $failures]
    lassign [lindex $stack 0] x0 south_y0 x1 south_y1
    set one_column 1
    foreach entry $stack {
      if {abs([lindex $entry 0] - $x0) > 0.001} {
        set one_column 0
      }
    }
    if {!$one_column} {
      fail "tile $tile $side column is not one column"
    }
    if {abs($south_y0 - $core_y0) > 0.05} {
      fail "tile $tile $side column is not flush with the south core edge"
    }

    # Places by the arrangement, counted from the south
    set tile_edge [expr {$side eq "west" ? [tcl::mathfunc::min {*}[dict get $tile_x $tile]] \
      : [tcl::mathfunc::max {*}[dict get $tile_x $tile]]}]
    set places {}
    set heights {}
    set gaps {}
    set previous_y1 0.0
    set index 0
    foreach entry $stack {
      lassign $entry macro_x0 macro_y0 macro_x1 macro_y1 name slot bank half
      if {abs($macro_x0 - $tile_edge) > 0.001} {
        fail "macro $name stands off its tile's $side column, where the $arrangement arrangement puts it"
      }
      if {$slot != $index} {
        fail "macro $name is at place $index of the tile $tile $side column from the south, the $arrangement arrangement gives it place $slot"
      }
      if {$index > 0} {
        set gap [expr {$macro_y0 - $previous_y1}]
        set stacked [expr {$gap < $min_row_length}]
        if {$stacked ? $gap < $macro_stack_gap - 0.001 || $gap > $macro_stack_gap + 0.05
            : abs([lindex $stack end 3] - $core_y1) > 0.05} {
          fail [format "tile %d %s column: gap %.2f um breaks the stacking rule or the north edge" $tile $side $gap]
        }
        lappend gaps [format %.3f $gap]
      }
      lappend places "bank $bank half $half"
      lappend heights [format %.3f $macro_y0]
      set previous_y1 $macro_y1
      incr index
    }
    if {$halves} {
      set report [format "tile %d %s column at x %.3f to %.3f: %s at y %s um, gaps %s um" $tile $side $x0 $x1 \
        [join $places ", "] [join $heights ", "] [join $gaps ", "]]
      if {[llength $failures] == $failed} {
        pass $report
      } else {
        puts "column: $report"
      }
    }
    set column_x($tile,$side) [list $x0 $x1]
  }
  if {$column_count < 2} {
    continue
  }
  set channel [expr {[lindex $column_x($tile,east) 0] - [lindex $column_x($tile,west) 1]}]
  if {abs($channel - $tile_channel) > 0.1} {
    fail [format "tile %d channel is %.2f um, planned %.1f" $tile $channel $tile_channel]
  }
}
if {$halves} {
  set paired 0
  for {set tile 0} {$tile < 4} {incr tile} {
    for {set bank 0} {$bank < 4} {incr bank} {
      if {[dict exists $banks "$tile $bank 0"] && [dict exists $banks "$tile $bank 1"]} {
        incr paired
      } else {
        fail "tile $tile bank $bank lacks a half"
      }
    }
  }
  if {[llength $failures] == $macro_failures} {
    pass "$paired banks of two halves, $arrangement, [llength $macros] halves upright on the M4 tracks, none overlapping"
  }
}
set tiled 1
for {set tile 0} {$tile < 4} {incr tile} {
  if {![info exists column_x($tile,west)] || ![info exists column_x($tile,east)]} {
    set tiled 0
  }
}
if {$tiled} {
  set ingress [expr {[lindex $column_x(0,west) 0] - [um [$core xMin]]}]
  set egress [expr {[um [$core xMax]] - [lindex $column_x(3,east) 1]}]
  if {$ingress > $ingress_strip + 0.1 || $ingress < $min_row_length || $egress < $egress_strip_min} {
    fail [format "ingress strip %.2f um, egress strip %.2f um" $ingress $egress]
  }
  if {!([lindex $column_x(0,east) 1] < $keepout_x0 && $keepout_x1 < [lindex $column_x(1,west) 0])} {
    fail "the keep-out column does not lie between tiles 0 and 1"
  }
  for {set tile 1} {$tile < 4} {incr tile} {
    if {[lindex $column_x($tile,west) 0] < [lindex $column_x([expr {$tile - 1}],east) 1] - 0.001} {
      fail "tile $tile overlaps tile [expr {$tile - 1}]"
    }
  }
  pass [format "macros: ingress strip %.2f um, channels %.1f um, egress strip %.2f um" $ingress $tile_channel $egress]
}

# Rows
# A row keeps out of every macro's halo, so none runs between stacked macros, and holds a tap. Every channel keeps
# rows.
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set halo [expr {round($macro_row_halo * $dbu)}]
set halo_boxes [lmap box $macro_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_length - 0.001} {
    fail "row [$row getName] is [um [$box dx]] um long"
  }
  foreach halo_box $halo_boxes inst $macros {
    if {[meets [corners $box] $halo_box]} {
      fail "row [$row getName] enters the halo of macro [plain [$inst getName]]"
    }
  }
  set tapped 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach span [dict get $tap_rows [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
if {$untapped > 0} {
  fail "$untapped rows have no tap"
}
for {set tile 0} {$tile < 4} {incr tile} {
  if {![info exists column_x($tile,west)] || ![info exists column_x($tile,east)]} {
    continue
  }
  set channel_x0 [expr {round([lindex $column_x($tile,west) 1] * $dbu)}]
  set channel_x1 [expr {round([lindex $column_x($tile,east) 0] * $dbu)}]
  set channel_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $channel_x1 && $channel_x0 < [$box xMax]} {
      incr channel_rows
    }
  }
  if {$channel_rows == 0} {
    fail "tile $tile channel keeps no rows"
  }
}
pass "rows"

# Pins
set lane_height [expr {$die_height / 4.0}]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M9"} {
      fail "supply pin $name is on $layer, not M9"
    }
    continue
  }
  incr pin_count
  if {![regexp {^M[1-7]$} $layer]} {
    fail "port $name is on $layer"
  }
  set edge [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y > $die_height - 0.5 ? "north" : $y < 0.5 ? "south" : "inside"}]
  set lane -1
  if {[regexp {^(ing_valid|ing_last|ing_ready|egr_valid)\[(\d+)\]$} $name -> base index]} {
    set lane $index
  } elseif {[regexp {^(ing|egr)_data\[(\d+)\]$} $name -> base index]} {
    set lane [expr {$index / 128}]
  }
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
  } elseif {$lane >= 0} {
    set top [expr {$die_height - $lane * $lane_height}]
    if {$y > $top + 0.001 || $y < $top - $lane_height - 0.001} {
      fail "port $name lies outside the span of port or lane $lane"
    }
  } elseif {$expected in {north south} && ($x < $keepout_x0 - 0.001 || $x > $keepout_x1 + 0.001)} {
    fail "port $name is not $expected of the keep-out"
  }
}
pass "$pin_count signal pins on their edges"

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
