# Placement of the square floorplan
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
# The keep-out is the M5 obstruction. Each tile's macros give its extent and row: a tile in the lower half of the
# core is in the south row.
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    set keepout [$obstruction getBBox]
  }
}
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp $bank_name_pattern [string map {\\ {}} [$inst getName]] -> tile bank
  set box [$inst getBBox]
  if {![info exists tile_x0($tile)] || [$box xMin] < $tile_x0($tile)} {
    set tile_x0($tile) [$box xMin]
  }
  if {![info exists tile_x1($tile)] || [$box xMax] > $tile_x1($tile)} {
    set tile_x1($tile) [$box xMax]
  }
  set tile_row($tile) [expr {[$box yMax] < $core_middle_y ? "south" : "north"}]
  if {$tile_row($tile) eq "south"} {
    set band_y0 [$box yMax]
  } else {
    set band_y1 [$box yMin]
  }
}
foreach tile {0 1 2 3} {
  set tile_side($tile) [expr {$tile_x0($tile) < [$keepout xMin] ? "west" : "east"}]
  set tile_at($tile_row($tile).$tile_side($tile)) $tile
}

# Station regions
# Each station's registers are held to a box of station_density around the place that the bus plan gives it.
# Other cells are kept out of these boxes, so they are no larger than the station needs.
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
set band_top [expr {$band_y1 - $halo}]
set band_bottom [expr {$band_y0 + $halo}]
set west_x0 [$core xMin]
set west_x1 [expr {[$keepout xMin] - $halo}]
set east_x0 [expr {[$keepout xMax] + $halo}]

# The ingress stations and their launch registers drive the longest hops, so they take the level's station flop.
set strong_flop [[ord::get_db] findMaster $station_flop]
foreach group [dict keys $ingress_station_tile] {
  foreach inst [station_members [format $ingress_station_pattern $group]] {
    $inst swapMaster $strong_flop
  }
}

# A west tile's group station stands in the middle band west of the keep-out, at its tile's row. An east tile's
# stands just east of the keep-out, in the half of the band on its tile's side, so that the group crosses the
# keep-out straight on M6 and then turns to its tile.
set station_width [expr {round($ingress_station_width * $dbu)}]
foreach group [dict keys $ingress_station_tile] {
  set tile $group
  set pattern [format $ingress_station_pattern $group]
  set members [concat [station_members $pattern] [late_reset $pattern]]
  if {$tile_side($tile) eq "west"} {
    set x0 $west_x0
    set x1 $west_x1
  } else {
    set x0 $east_x0
    set x1 [expr {$east_x0 + $station_width}]
  }
  set height [station_height $members [expr {$x1 - $x0}]]
  if {$tile_row($tile) eq "north"} {
    set y1 $band_top
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 $band_bottom
    set y1 [expr {$y0 + $height}]
  }
  station_region ingress_station_$group $x0 $y0 $x1 $y1 $members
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

# The launch registers that feed the ingress stations stand west of the keep-out at its middle height, so the
# east tiles' groups cross it straight on M6 and the west tiles' groups leave up and down.
set middle [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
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
set height [station_height $launch [expr {$west_x1 - $west_x0}]]
station_region launch_registers $west_x0 [expr {$middle - $height / 2}] $west_x1 [expr {$middle - $height / 2 + $height}] \
  $launch

# The handle output registers stand in the north row's gap under their pins.
set handles {}
foreach bterm [$block getBTerms] {
  if {[string match qm_hdl_* [$bterm getName]]} {
    lappend handles [driver_register [$bterm getNet]]
  }
}
set handles [lsort -unique [lsearch -all -inline -not $handles {}]]
set gap_x0 [expr {$tile_x1($tile_at(north.west)) + $halo}]
set gap_x1 [expr {$tile_x0($tile_at(north.east)) - $halo}]
set height [station_height $handles [expr {$gap_x1 - $gap_x0}]]
station_region handle_registers $gap_x0 [expr {[$core yMax] - $height}] $gap_x1 [$core yMax] $handles

# The request station stands just east of the keep-out at its middle height, the point nearest all four tiles,
# between the east tiles' group stations.
set members [concat [station_members $request_station_pattern] [late_reset $request_station_pattern]]
set height [station_height $members $station_width]
station_region request_station $east_x0 [expr {$middle - $height / 2}] [expr {$east_x0 + $station_width}] \
  [expr {$middle - $height / 2 + $height}] $members

# Egress lane l's station stands at the east edge in the quarter of the middle band that holds its pins.
set lane_height [expr {($band_top - $band_bottom) / 4}]
set x1 [$core xMax]
set x0 [expr {$x1 - round($egress_station_width * $dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set pattern [format $egress_station_pattern $lane]
  set members [concat [station_members $pattern] [late_reset $pattern]]
  set height [station_height $members [expr {$x1 - $x0}]]
  set lane_middle [expr {$band_top - $lane * $lane_height - $lane_height / 2}]
  station_region egress_station_$lane $x0 [expr {$lane_middle - $height / 2}] \
    $x1 [expr {$lane_middle - $height / 2 + $height}] $members
}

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
