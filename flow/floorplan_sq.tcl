# Floorplan of the square outline: two macro rows with a middle band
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

# Netlist area, in all and by bank tile
# A tile's area counts its flops as the scan flops that the scan stage makes of them, since a channel holds them so.
set cell_area 0.0
set macro_area 0.0
set macros {}
array set tile_area {0 0.0 1 0.0 2 0.0 3 0.0}
array set scan_twin $scan_flop_map
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_tile_(\d+)\.} [string map {\\ {}} [$inst getName]] -> tile]} {
    set scan_master ""
    if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> flop flavour]
        && [info exists scan_twin($flop)]} {
      set scan_master [[ord::get_db] findMaster $scan_twin($flop)_$flavour]
    }
    if {$scan_master ne "" && $scan_master ne "NULL"} {
      set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    }
    set tile_area($tile) [expr {$tile_area($tile) + $area}]
  }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 16} {
  error "floorplan: [llength $macros] bank macros found, 16 expected"
}

# Outline
# A square of the 2:1 outline's area, the core inside it by core_margin on every side, on the grid of sites and
# rows. Width and height then differ by less than one row.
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
if {abs($die_width - $die_height) >= $row_height} {
  error [format "floorplan: die %.3f x %.3f um is not square within one row" $die_width $die_height]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Monitor keep-out: a tenth of the outline, centred a third of the way in from the west edge and at half the height
set keepout_side [expr {sqrt($keepout_area_share * $die_width * $die_height)}]
set keepout_x [expr {$die_width * $keepout_center_share}]
set keepout_y [expr {$die_height / 2.0}]
set keepout_x0 [snap_down [expr {$keepout_x - $keepout_side / 2.0}] $core_x0 $site_width]
set keepout_x1 [snap_up [expr {$keepout_x + $keepout_side / 2.0}] $core_x0 $site_width]
set keepout_y0 [snap_down [expr {$keepout_y - $keepout_side / 2.0}] $core_y0 $row_height]
set keepout_y1 [snap_up [expr {$keepout_y + $keepout_side / 2.0}] $core_y0 $row_height]
puts [format "keep-out: (%.3f %.3f) (%.3f %.3f)" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Macro rows
# The pins of the macro sit 0.06 um above its origin, so a y on the 0.048 um M4 pitch puts them on track.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set pin_pitch 0.048
set row_y(south) [snap_up $core_y0 0.0 $pin_pitch]
set row_y(north) [snap_down [expr {$core_y1 - $macro_height}] 0.0 $pin_pitch]
set band_y0 [expr {$row_y(south) + $macro_height}]
set band_y1 $row_y(north)
puts [format "middle band: y %.3f to %.3f (%.2f um)" $band_y0 $band_y1 [expr {$band_y1 - $band_y0}]]
if {$keepout_y0 < $band_y0 + $keepout_clearance || $keepout_y1 > $band_y1 - $keepout_clearance} {
  error [format "floorplan: the keep-out (y %.2f to %.2f) comes within %.1f um of a macro row (band %.2f to %.2f)" \
    $keepout_y0 $keepout_y1 $keepout_clearance $band_y0 $band_y1]
}
puts [format "keep-out: %.2f um above the south row, %.2f um below the north row" \
  [expr {$keepout_y0 - $band_y0}] [expr {$band_y1 - $keepout_y1}]]

# Tile channels
# Each channel holds two banks' logic, and a channel boxed in by macros, the keep-out and the die edge has no room
# beside it, so its rows alone must take them at the placement density.
array set place_of $tile_places
for {set tile 0} {$tile < 4} {incr tile} {
  if {![info exists place_of($tile)]} {
    error "floorplan: tile_places gives no place for tile $tile"
  }
  set rows_width [expr {$tile_area($tile) / 2.0 / ($macro_height * $place_density)}]
  set channel($tile) [snap_up [expr {$rows_width + 2.0 * $macro_row_halo}] 0.0 $site_width]
  set tile_width($tile) [expr {4.0 * $macro_width + 2.0 * $channel($tile)}]
  if {$channel($tile) - 2.0 * $macro_row_halo < $min_row_length} {
    set channel($tile) [snap_up [expr {$min_row_length + 2.0 * $macro_row_halo}] 0.0 $site_width]
    set tile_width($tile) [expr {4.0 * $macro_width + 2.0 * $channel($tile)}]
  }
  puts [format "tile %d: cells %.1f um2 with scan flops, channels %.3f um, tile %.3f um wide" $tile $tile_area($tile) \
    $channel($tile) $tile_width($tile)]
}

# Tiles: the west tile of a row is flush with the west core edge, the east tile with the east core edge.
set used {}
foreach tile {0 1 2 3} {
  lassign $place_of($tile) row side
  if {$row ni {south north} || $side ni {west east} || "$row.$side" in $used} {
    error "floorplan: tile $tile has place '$place_of($tile)', or shares it"
  }
  lappend used "$row.$side"
  if {$side eq "west"} {
    set tile_x0($tile) [snap_up $core_x0 $core_x0 $site_width]
  } else {
    set tile_x0($tile) [snap_down [expr {$core_x1 - $tile_width($tile)}] $core_x0 $site_width]
  }
  set tile_row($tile) $row
  set tile_side($tile) $side
  set tile_at($row.$side) $tile
}
foreach row {south north} {
  set west $tile_at($row.west)
  set east $tile_at($row.east)
  set gap_x0($row) [expr {$tile_x0($west) + $tile_width($west)}]
  set gap_x1($row) $tile_x0($east)
  set gap [expr {$gap_x1($row) - $gap_x0($row)}]
  puts [format "%s row: gap x %.3f to %.3f (%.2f um)" $row $gap_x0($row) $gap_x1($row) $gap]
  if {$gap < $row_gap_min} {
    error [format "floorplan: the %s row's gap is %.2f um, under %.1f; the tiles do not fit" $row $gap $row_gap_min]
  }
}

# Macros: bank j of a tile stands in place j from the west, MY then R0 round each channel.
set placed {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $bank_name_pattern $name -> tile bank]} {
    error "floorplan: cannot tell the tile and bank of macro $name"
  }
  set bank [expr {$bank % 4}]
  if {[lsearch $placed "$tile.$bank"] >= 0 || $tile > 3} {
    error "floorplan: macro $name repeats or lies outside tiles 0 to 3"
  }
  lappend placed "$tile.$bank"
  set pair [expr {$bank / 2}]
  set x [expr {$tile_x0($tile) + $pair * (2.0 * $macro_width + $channel($tile))}]
  if {$bank % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel($tile)}]
    set orientation R0
  }
  set y $row_y($tile_row($tile))
  set box_x0 $x
  set box_x1 [expr {$x + $macro_width}]
  set box_y1 [expr {$y + $macro_height}]
  if {$box_x0 < $keepout_x1 && $box_x1 > $keepout_x0 && $y < $keepout_y1 && $box_y1 > $keepout_y0} {
    error "floorplan: macro $name overlaps the keep-out"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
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

# Channel rows
# Each channel's row area and the fill that its tile's cells would give it alone, half the tile to a channel. A
# channel without rows stops the floorplan.
proc row_area_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set w [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set h [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + double($w) * $h}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

for {set tile 0} {$tile < 4} {incr tile} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x0 [expr {$tile_x0($tile) + $pair * (2.0 * $macro_width + $channel($tile)) + $macro_width}]
    set x1 [expr {$x0 + $channel($tile)}]
    set y0 $row_y($tile_row($tile))
    set y1 [expr {$y0 + $macro_height}]
    set area [row_area_in [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    set boxed [expr {$x0 < $keepout_x1 && $x1 > $keepout_x0 ? "boxed in by the keep-out" : "open to the middle band"}]
    if {$area <= 0.0} {
      error [format "floorplan: tile %d channel %d (x %.3f to %.3f) has no rows" $tile $pair $x0 $x1]
    }
    puts [format "channel: tile %d channel %d x %.3f to %.3f, rows %.1f um2, fill %.1f%% with half the tile, %s" \
      $tile $pair $x0 $x1 $area [expr {100.0 * $tile_area($tile) / 2.0 / $area}] $boxed]
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Pins
# Ingress on the west edge and egress on the east edge, each within the middle band, where their port registers
# can stand beside them: port or lane 0 at the top, each in bit order from the top down. A group is placed from
# the low end of its span, so its list is given in reverse. The queue manager's
# buses take the north edge about the north row's gap, the ring, clocks, resets and scan the south edge about the
# south row's gap, each bus in bit order from west to east.
proc edge_span {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

proc bus_pins {pattern} {
  set pins {}
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend pins [get_full_name $port]
  }
  return [lsort -dictionary $pins]
}

set band_pin_y0 [expr {$band_y0 + $macro_row_halo}]
set band_pin_y1 [expr {$band_y1 - $macro_row_halo}]
set lane_height [expr {($band_pin_y1 - $band_pin_y0) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$band_pin_y1 - $lane * $lane_height}]
  set bottom [expr {$top - $lane_height}]
  set ingress_pins [list ing_valid\[$lane\] ing_last\[$lane\] ing_ready\[$lane\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend ingress_pins ing_data\[[expr {128 * $lane + $bit}]\]
  }
  set_io_pin_constraint -pin_names [lreverse $ingress_pins] -region [edge_span left $bottom $top] -group -order
  set egress_pins [list egr_valid\[$lane\]]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend egress_pins egr_data\[[expr {128 * $lane + $bit}]\]
  }
  set_io_pin_constraint -pin_names [lreverse $egress_pins] -region [edge_span right $bottom $top] -group -order
}

# Each bus of an edge takes a span of its own, in the order given, at two M5 tracks a pin.
set pin_step [expr {2.0 * $pin_pitch}]
proc bus_spans {edge middle buses} {
  set total 0
  foreach bus $buses {
    incr total [llength [bus_pins $bus]]
  }
  set x [expr {$middle - $total * $::pin_step / 2.0}]
  set spans {}
  foreach bus $buses {
    set pins [bus_pins $bus]
    set x1 [expr {$x + [llength $pins] * $::pin_step}]
    set_io_pin_constraint -pin_names $pins -region [edge_span $edge $x $x1] -group -order
    lappend spans [format "%s %.3f %.3f" $bus $x $x1]
    set x $x1
  }
  return $spans
}

set north_middle [expr {($gap_x0(north) + $gap_x1(north)) / 2.0}]
foreach span [bus_spans top $north_middle {qm_free_valid* qm_free_ready* qm_free_row* qm_rd_valid* qm_rd_bank*
    qm_rd_row* qm_hdl_valid* qm_hdl_last* qm_hdl_bank* qm_hdl_row* qm_hdl_pkt* qm_hdl_cell* qm_hdl_oport*}] {
  puts "pins: north $span"
}

# The core clock takes the middle of the south edge, the other south pins the span about it.
set south_middle [expr {($gap_x0(south) + $gap_x1(south)) / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [snap_down $south_middle 0.0 $pin_pitch] 0] \
  -force_to_die_boundary
set west_buses {ring_in_valid* ring_in_data* ring_clk ring_rst_n rst_n}
set east_buses {test_mode scan_en scan_in* scan_out* ring_out_valid* ring_out_data*}
set west_count 0
foreach bus $west_buses {
  incr west_count [llength [bus_pins $bus]]
}
set east_count 0
foreach bus $east_buses {
  incr east_count [llength [bus_pins $bus]]
}
foreach span [bus_spans bottom [expr {$south_middle - 1.0 - $west_count * $pin_step / 2.0}] $west_buses] {
  puts "pins: south $span"
}
foreach span [bus_spans bottom [expr {$south_middle + 1.0 + $east_count * $pin_step / 2.0}] $east_buses] {
  puts "pins: south $span"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
