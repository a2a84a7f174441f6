source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PNR_DIR)/scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# Power of the workload
# A level that names a test of the ports has placement and repair price its power.
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
  price_workload_power $::env(POWER_TEST_VCD) $power_test_scope
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Floorplan from the database
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    set keepout [$obstruction getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp $bank_name_pattern [string map {\\ {}} [$inst getName]] -> tile bank
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set channel_x0($tile) [$box xMax]
    set tile_x0($tile) [$box xMin]
  } else {
    set channel_x1($tile) [$box xMin]
  }
  set tile_x1($tile) [expr {max([$box xMax], [info exists tile_x1($tile)] ? $tile_x1($tile) : 0)}]
}

# Station regions
# Each station's registers are held to a box of station_density around the place that the bus plan gives it.
# Other cells are kept out of these boxes, so they are no larger than the station needs. The egress stations'
# merge gates stay free, so the placer can set them between the tiles and fewer wires reach the egress strip.
proc station_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]
        && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend members $inst
    }
  }
  if {$members eq {}} {
    error "place: no cells match $pattern"
  }
  return $members
}

# A station's late reset register stands with the registers that it resets.
proc late_reset {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [string match *late_reset* $name]} {
      lappend members $inst
    }
  }
  return $members
}

proc station_height {members width} {
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {int(ceil($area / $::station_density / $width / $row)) * $row}]
}

proc station_region {name x0 y0 x1 y1 members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "place: %s holds %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $members] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set halo [expr {round($macro_row_halo * $dbu)}]

# The ingress stations and their launch registers drive hops of 110 to 185 um, so they take a stronger scan flop.
set strong_flop [[ord::get_db] findMaster $station_flop]
foreach group [dict keys $ingress_station_tile] {
  foreach inst [station_members [format $ingress_station_pattern $group]] {
    $inst swapMaster $strong_flop
  }
}
set middle [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
foreach tile [lsort -unique [dict values $ingress_station_tile]] {
  set x0 [expr {$channel_x0($tile) + $halo}]
  set x1 [expr {$channel_x1($tile) - $halo}]
  set stack {}
  set total 0
  dict for {group station_tile} $ingress_station_tile {
    if {$station_tile == $tile} {
      set pattern [format $ingress_station_pattern $group]
      set members [concat [station_members $pattern] [late_reset $pattern]]
      set height [station_height $members [expr {$x1 - $x0}]]
      lappend stack $group $members $height
      incr total $height
    }
  }
  set y1 [expr {$middle + $total / 2}]
  foreach {group members height} $stack {
    station_region ingress_station_$group $x0 [expr {$y1 - $height}] $x1 $y1 $members
    set y1 [expr {$y1 - $height}]
  }
}

# Register behind a net, through buffers and inverters
proc driver_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# The launch registers that feed the ingress stations stand in the ingress strip at the keep-out's height, so
# the groups cross the keep-out straight on M6.
set launch {}
foreach group [dict keys $ingress_station_tile] {
  foreach inst [station_members [format $ingress_station_pattern $group]] {
    set driver [driver_register [[$inst findITerm D] getNet]]
    if {$driver ne ""} {
      lappend launch $driver
    }
  }
}
set launch [lsort -unique $launch]
foreach inst $launch {
  $inst swapMaster $strong_flop
}
set x0 [$core xMin]
set x1 [expr {$tile_x0(0) - $halo}]
set height [station_height $launch [expr {$x1 - $x0}]]
station_region launch_registers $x0 [expr {$middle - $height / 2}] $x1 [expr {$middle - $height / 2 + $height}] \
  $launch

# The handle output registers stand in the north strip under their pins.
set handles {}
foreach bterm [$block getBTerms] {
  if {[string match qm_hdl_* [$bterm getName]]} {
    lappend handles [driver_register [$bterm getNet]]
  }
}
set handles [lsort -unique [lsearch -all -inline -not $handles {}]]
set height [station_height $handles [expr {[$keepout xMax] - [$keepout xMin]}]]
station_region handle_registers [$keepout xMin] [expr {[$core yMax] - $height}] [$keepout xMax] [$core yMax] $handles

# The request station takes the east end of the north strip, the point of it nearest the middle of the tiles.
set members [concat [station_members $request_station_pattern] [late_reset $request_station_pattern]]
set width [expr {([$keepout xMax] - [$keepout xMin]) / 4}]
set height [station_height $members $width]
set north_middle [expr {([$keepout yMax] + [$core yMax]) / 2}]
station_region request_station [expr {[$keepout xMax] - $width}] [expr {$north_middle - $height / 2}] \
  [$keepout xMax] [expr {$north_middle - $height / 2 + $height}] $members

set die_y1 [[$block getDieArea] yMax]
set lane_height [expr {$die_y1 / 4}]
set x0 [expr {$tile_x1(3) + $halo}]
set x1 [$core xMax]
for {set lane 0} {$lane < 4} {incr lane} {
  set pattern [format $egress_station_pattern $lane]
  set members [concat [station_members $pattern] [late_reset $pattern]]
  set height [station_height $members [expr {$x1 - $x0}]]
  set lane_middle [expr {$die_y1 - $lane * $lane_height - $lane_height / 2}]
  station_region egress_station_$lane $x0 [expr {$lane_middle - $height / 2}] \
    $x1 [expr {$lane_middle - $height / 2 + $height}] $members
}

# Egress lane chain
# Each lane crosses every macro column in its own quarter of the die's height, the quarter of its station and
# pins. The lane registers and merge gates of each tile are the tile's cells in the station's fan-in; they stand in
# a box in that quarter of the tile's channel, so a lane hops straight east from channel to channel on M6 and never
# climbs over the macros.
proc lane_cells {lane} {
  set cells [dict create]
  set pending {}
  foreach inst [station_members [format $::egress_station_pattern $lane]] {
    lappend pending [[$inst findITerm D] getNet]
  }
  set seen [dict create]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $seen $driver]} {
        continue
      }
      dict set seen $driver 1
      set register [string match SDFH* [[$driver getMaster] getName]]
      if {[regexp {^u_tile_(\d+)\.} [string map {\\ {}} [$driver getName]] -> tile]} {
        dict lappend cells $tile $driver
      }
      if {$register} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $cells
}

# Lanes 1 and 2 come from tile 0 along the inner edges of the north and south strips, so their boxes stand at those
# heights. Higher, tile 0's lanes climbed over the keep-out on M6 to reach them.
set lane_box_middle [list \
  [expr {$die_y1 - $lane_height / 2}] [$keepout yMax] [$keepout yMin] [expr {$lane_height / 2}]]
for {set lane 0} {$lane < 4} {incr lane} {
  set cells [lane_cells $lane]
  for {set tile 1} {$tile < 4} {incr tile} {
    set members [dict get $cells $tile]
    set x0 [expr {$channel_x0($tile) + $halo}]
    set x1 [expr {$channel_x1($tile) - $halo}]
    set height [station_height $members [expr {$x1 - $x0}]]
    set middle [lindex $lane_box_middle $lane]
    set y0 [expr {max([$core yMin], min([$core yMax] - $height, $middle - $height / 2))}]
    station_region lane_${lane}_tile_$tile $x0 $y0 $x1 [expr {$y0 + $height}] $members
  }
  lappend tile0_lanes([expr {$lane < 2}]) {*}[dict get $cells 0]
}

# Tile 0's lanes cannot cross the keep-out, so its lane registers stand in the strip on their lanes' side of it:
# lanes 0 and 1 in the north strip, lanes 2 and 3 in the south strip. They take the east half of each strip over
# its height, so the lanes leave on many tracks, and the ring node keeps the west half of the south strip. In the
# north strip they stop short of the request station and under the handle registers.
set x0 [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
station_region tile0_lane_registers_south $x0 [$core yMin] [$keepout xMax] [$keepout yMin] $tile0_lanes(0)
set request_x0 [expr {[$keepout xMax] - ([$keepout xMax] - [$keepout xMin]) / 4}]
set handle_y0 [expr {[$core yMax] - [station_height $handles [expr {[$keepout xMax] - [$keepout xMin]}]]}]
station_region tile0_lane_registers_north $x0 [$keepout yMax] $request_x0 $handle_y0 $tile0_lanes(1)

# Global placement
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair and legalize
# Every switching port gets a buffer of its own, so its load and drive are the buffer's.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup repair
# The lane and forward selects of each bank fan out to 128 bits of a lane, and repair_design alone leaves them
# chains of small buffers that miss by up to 100 ps. Logic and pins stay as synthesized, for the equivalence check.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
if {[info exists slvt_limit_pct]} {
  keep_slvt_budget $slvt_limit_pct
}
detailed_placement
check_placement

# Reports
set reports $::env(PNR_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_tns > $reports/place_summary.txt
report_wns >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_worst_slack -max
report_tns
report_design_area

# Static IR drop at the slow corner, fed at the bump points that the grid stage wrote
# M8 and M9 get the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set feeds [open $reports/power_sources_$net.txt w]
  foreach line [split [string trim [read [set source [open $reports/power_sources.txt]]]] "\n"] {
    lassign $line source_net layer x y
    if {$source_net eq $net} {
      puts $feeds "$x, $y, $bump_size, 0.63"
    }
  }
  close $source
  close $feeds
  analyze_power_grid -net $net -vsrc $reports/power_sources_$net.txt -voltage_file $reports/place_ir_$net.csv
}

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# Congestion
# A global route of the placed design, for its congestion report and for the bus plan check's layers. The
# checkpoint above is written first, so the routes do not travel on to the next stage.
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
write_guides $reports/place.guide
