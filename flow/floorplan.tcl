source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
if {[info exists reset_bypass_instances]} {
  source [file join [file dirname [info script]] reset_gates.tcl]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Outline
# The outline was fixed at RTL freeze, at the starting utilization of the netlist of that time. Synthesis now keeps
# the bank tiles whole, which adds about 2% of cell area, so the same outline starts slightly fuller. The core sits
# inside it by core_margin on every side, on the grid of sites and rows.
set site_width 0.054
set row_height 0.27
set margin $core_margin
lassign $die_outline outline_width outline_height
set core_width [expr {floor(($outline_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($outline_height - 2.0 * $margin) / $row_height + 1e-6) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Monitor keep-out
set keepout_side [expr {sqrt($keepout_area_share * $die_width * $die_height)}]
set keepout_x [expr {$die_width * $keepout_center_share}]
set keepout_y [expr {$die_height / 2.0}]
set keepout_x0 [snap_down [expr {$keepout_x - $keepout_side / 2.0}] $core_x0 $site_width]
set keepout_x1 [snap_up [expr {$keepout_x + $keepout_side / 2.0}] $core_x0 $site_width]
set keepout_y0 [snap_down [expr {$keepout_y - $keepout_side / 2.0}] $core_y0 $row_height]
set keepout_y1 [snap_up [expr {$keepout_y + $keepout_side / 2.0}] $core_y0 $row_height]
puts [format "keep-out: (%.3f %.3f) (%.3f %.3f)" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Bank tiles
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set tile_width [expr {2.0 * $macro_width + $tile_channel}]

# A small outline narrows the ingress strip, down to the shortest row that gets taps, rather than move the
# keep-out or the utilization.
set tile_x(0) [snap_down [expr {min($core_x0 + $ingress_strip, $keepout_x0 - $keepout_clearance - $tile_width)}] \
  $core_x0 $site_width]
set west_clearance [expr {$keepout_x0 - ($tile_x(0) + $tile_width)}]
if {$tile_x(0) - $core_x0 < $min_row_length} {
  error [format "floorplan: the keep-out leaves the ingress strip %.2f um, under %.1f; the outline is too narrow" \
    [expr {$tile_x(0) - $core_x0}] $min_row_length]
}

# Tiles 1 to 3 keep the same clearance from the keep-out as tile 0, unless that squeezes the egress strip.
set east_limit [expr {$core_x1 - $egress_strip_min - 3.0 * $tile_width}]
set tile_x(1) [snap_down [expr {min($keepout_x1 + $west_clearance, $east_limit)}] $core_x0 $site_width]
if {$tile_x(1) < $keepout_x1 + $keepout_clearance} {
  error [format "floorplan: the keep-out overlaps tile 1 by %.2f um; the outline is too narrow" \
    [expr {$keepout_x1 - $tile_x(1)}]]
}
for {set tile 2} {$tile < 4} {incr tile} {
  set tile_x($tile) [expr {$tile_x(1) + ($tile - 1) * $tile_width}]
}
set egress_strip [expr {$core_x1 - ($tile_x(3) + $tile_width)}]
puts [format "stack: ingress %.2f, tile 0 at %.2f, clearance %.2f / %.2f, tile 1 at %.2f, egress %.2f um" \
  [expr {$tile_x(0) - $core_x0}] $tile_x(0) $west_clearance [expr {$tile_x(1) - $keepout_x1}] \
  $tile_x(1) $egress_strip]

# The pins of the macro sit 0.06 um above its origin, so a y on the 0.048 um M4 pitch puts them on track.
# A level whose banks are two halves (sram_halves) stacks four macros a column, in one of two arrangements.
set pin_pitch 0.048
set column_macros [expr {[info exists sram_halves] ? 4 : 2}]
set column_gap [expr {$core_height - $column_macros * $macro_height}]
set south_y $core_y0
if {$column_gap < $min_row_length} {
  # The north macro's lowest pin sits 0.048 um above its edge, where an abutting macro's M4 obstruction leaves
  # the router no legal way into it. The stacked macros stand macro_stack_gap apart instead, with no rows between.
  set slot_y(0) $south_y
  for {set slot 1} {$slot < $column_macros} {incr slot} {
    set slot_y($slot) [snap_up [expr {$slot_y([expr {$slot - 1}]) + $macro_height + $macro_stack_gap}] 0.0 $pin_pitch]
  }
  set north_y $slot_y([expr {$column_macros - 1}])
  puts [format "macros: column gap %.2f um is under %.1f, so the stacked macros stand %.3f um apart" $column_gap \
    $min_row_length [expr {$slot_y(1) - $south_y - $macro_height}]]
} else {
  set north_y [snap_down [expr {$core_y1 - $macro_height}] 0.0 $pin_pitch]
  set slot_y(0) $south_y
  set slot_y(1) $north_y
}

# Bank j of a tile: west column for banks 0 and 1, east column for 2 and 3, south before north.
# Halves: stacked, half 0 below half 1 in the bank's place; or split by bits, the low halves of the tile's four
# banks in its west column and the high halves in its east column, bank 0 at the south.
set placed {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $bank_name_pattern $name -> tile bank]} {
    error "floorplan: cannot tell the tile and bank of macro $name"
  }
  set bank [expr {$bank % 4}]
  set half 0
  if {[info exists sram_halves] && ![regexp {half_(\d+)$} $name -> half]} {
    error "floorplan: cannot tell the half of macro $name"
  }
  if {[lsearch $placed "$tile.$bank.$half"] >= 0 || $tile > 3 || $half > 1} {
    error "floorplan: macro $name repeats or lies outside tiles 0 to 3"
  }
  lappend placed "$tile.$bank.$half"
  if {![info exists sram_halves]} {
    set west [expr {$bank < 2}]
    set y [expr {$bank % 2 == 0 ? $south_y : $north_y}]
  } elseif {$sram_halves eq "stacked"} {
    set west [expr {$bank < 2}]
    set y $slot_y([expr {2 * ($bank % 2) + $half}])
  } elseif {$sram_halves eq "split"} {
    set west [expr {$half == 0}]
    set y $slot_y($bank)
  } else {
    error "floorplan: sram_halves is $sram_halves, not stacked or split"
  }
  if {$west} {
    set x $tile_x($tile)
    set orientation MY
  } else {
    set x [expr {$tile_x($tile) + $macro_width + $tile_channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
set expected [expr {[info exists sram_halves] ? 32 : 16}]
if {[llength $placed] != $expected} {
  error "floorplan: [llength $placed] bank macros found, $expected expected"
}

# Keep-out blockages
# Placement is barred and M1 to M5 are blocked, so only M6 and M7 cross the monitor.
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] -layer $layer
}

# Rows
# Rows are cut at the macros and at the keep-out, and a row left shorter than min_row_length is removed,
# because it would get no tap. The cut reaches one row beyond the keep-out's top and bottom, since the rail on
# its edge lies under the M1 and M2 obstructions and would be trimmed.
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_length
set cut_x0 [expr {round($keepout_x0 * $dbu)}]
set cut_x1 [expr {round($keepout_x1 * $dbu)}]
set cut_y0 [expr {round(($keepout_y0 - $row_height) * $dbu)}]
set cut_y1 [expr {round(($keepout_y1 + $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_y1 || [$box yMax] <= $cut_y0 || [$box xMin] >= $cut_x1 || [$box xMax] <= $cut_x0} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set row_name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set min_sites [expr {int(ceil($min_row_length * $dbu / $site_dbu))}]
  set west_sites [expr {($cut_x0 - $x0) / $site_dbu}]
  set east_start [expr {$x0 + int(ceil(double($cut_x1 - $x0) / $site_dbu)) * $site_dbu}]
  set east_sites [expr {($x1 - $east_start) / $site_dbu}]
  if {$west_sites >= $min_sites} {
    odb::dbRow_create $block ${row_name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites >= $min_sites} {
    odb::dbRow_create $block ${row_name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Rows by column and channel, and a tap in every row
# Each tile's west column, channel and east column span the tile's width; a row counts where it overlaps one.
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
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
    puts [format "floorplan: row %s (%.3f to %.3f um at y %.3f) has no tap" [$row getName] \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
    incr untapped
  }
}
set channel_without_rows 0
for {set tile 0} {$tile < 4} {incr tile} {
  set spans [list "west column" $tile_x($tile) [expr {$tile_x($tile) + $macro_width}] \
    channel [expr {$tile_x($tile) + $macro_width}] [expr {$tile_x($tile) + $macro_width + $tile_channel}] \
    "east column" [expr {$tile_x($tile) + $macro_width + $tile_channel}] [expr {$tile_x($tile) + $tile_width}]]
  foreach {part x0 x1} $spans {
    set count 0
    set area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set overlap [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
      if {$overlap > 0.0} {
        incr count
        set area [expr {$area + $overlap * $row_height}]
      }
    }
    puts [format "floorplan: tile %d %s keeps %d rows, %.1f um2" $tile $part $count $area]
    if {$part eq "channel" && $count == 0} {
      incr channel_without_rows
    }
  }
}
if {$channel_without_rows > 0 || $untapped > 0} {
  error "floorplan: $channel_without_rows channels without rows, $untapped rows without a tap"
}

# Pins
# A speed grade takes release 1.0's pins as they are: each signal pin gets the layer and rectangle that the
# reference abstract gives it, so the chip's floorplan takes the grade unchanged.
if {[info exists pin_reference_lef]} {
  source [file join [file dirname [info script]] pins_from_lef.tcl]
} else {
  # Every interface takes its own span of its edge. A port or lane owns a quarter of its edge, top down.
  proc edge_span {edge from to} {
    return "$edge:[format %.3f $from]-[format %.3f $to]"
  }

  set lane_height [expr {$die_height / 4.0}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$die_height - $lane * $lane_height}]
    set bottom [expr {max(0.0, $top - $lane_height)}]
    set ingress_pins [list ing_valid\[$lane\] ing_last\[$lane\] ing_ready\[$lane\]]
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend ingress_pins ing_data\[[expr {128 * $lane + $bit}]\]
    }
    set_io_pin_constraint -pin_names $ingress_pins -region [edge_span left $bottom $top] -group -order
    set egress_pins [list egr_valid\[$lane\]]
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend egress_pins egr_data\[[expr {128 * $lane + $bit}]\]
    }
    set_io_pin_constraint -pin_names $egress_pins -region [edge_span right $bottom $top] -group -order
  }

  set north_pins [get_ports {qm_hdl_* qm_free_* qm_rd_*}]
  set_io_pin_constraint -pin_names $north_pins -region [edge_span top $keepout_x0 $keepout_x1]
  # The core clock takes the east end of the south span, the point of it nearest the middle of the edge.
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$keepout_x1 - 1.0}] 0] -force_to_die_boundary
  set south_pins [get_ports {ring_* scan_* test_mode rst_n ring_clk ring_rst_n}]
  set_io_pin_constraint -pin_names $south_pins -region [edge_span bottom $keepout_x0 $keepout_x1]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
