# Placed design against the bus plan: station locations, repeaters on each hop, and the global route's layers

source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

read_def $::env(PNR_DIR)/place.def
set guide_file $::env(PNR_DIR)/reports/place.guide

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc register {inst} {
  return [regexp {^(SDFH|DFFH|DFFL|DHL|DLL)} [[$inst getMaster] getName]]
}

proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Repeaters on a path: every buffer, and inverters in pairs, since one inverter may be the synthesized
# polarity of a flop with an inverting output.
proc repeaters {buffers inverters} {
  return [expr {$buffers + 2 * ($inverters / 2)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Driver of a net, through repeaters: {register_or_cell repeaters}
proc trace_back_net {net} {
  set buffers 0
  set inverters 0
  while {1} {
    if {$net eq "NULL"} {
      return [list "" [repeaters $buffers $inverters]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![repeater $driver]} {
      return [list $driver [repeaters $buffers $inverters]]
    }
    if {[inverter $driver]} {
      incr inverters
    } else {
      incr buffers
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

proc trace_back {iterm} {
  return [trace_back_net [$iterm getNet]]
}

# Loads of an output pin, through repeaters: a list of {cell repeaters}
proc trace_forward {net {buffers 0} {inverters 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set inverting [inverter $inst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[trace_forward [$output getNet] [expr {$buffers + !$inverting}] \
            [expr {$inverters + $inverting}]]
        }
      }
    } else {
      lappend loads [list $inst [repeaters $buffers $inverters]]
    }
  }
  return $loads
}

# Repeaters of a fan-out tree, each counted once
proc tree_repeaters {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [tree_repeaters [$output getNet]]
        }
      }
    }
  }
  return $count
}

# Registers that feed a pin through any logic, and the repeaters met on the way
proc fan_in {iterm} {
  set registers {}
  set buffers 0
  set inverters 0
  set seen [dict create]
  set pending [list $iterm]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    set net [$current getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      if {[dict exists $seen $driver]} {
        continue
      }
      dict set seen $driver 1
      if {[register $driver]} {
        lappend registers $driver
        continue
      }
      if {[repeater $driver]} {
        if {[inverter $driver]} {
          incr inverters
        } else {
          incr buffers
        }
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return [list $registers [repeaters $buffers $inverters]]
}

# Floorplan from the layout
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [um [$die yMax]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] keepout_x0 keepout_y0 keepout_x1 keepout_y1
  }
}

# Tiles from their macros, a full-width macro or two halves (sram_halves) for each bank: a tile spans its macros, and
# its channel runs from the west column's east edge to the east column's west edge.
set halves [info exists sram_halves]
set macro_count 0
set tile_banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [plain [$inst getName]]
  set half 0
  if {![regexp $bank_name_pattern $name -> tile bank] || ($halves && ![regexp {half_(\d+)$} $name -> half])} {
    fail "macro $name is not a bank SRAM"
    continue
  }
  dict lappend tile_banks "$tile [expr {$bank % 4}]" $half
  set box [$inst getBBox]
  lappend tile_macros($tile) [list [um [$box xMin]] [um [$box xMax]]]
}
foreach tile [array names tile_macros] {
  set tile_x0($tile) [tcl::mathfunc::min {*}[lmap span $tile_macros($tile) {lindex $span 0}]]
  set tile_x1($tile) [tcl::mathfunc::max {*}[lmap span $tile_macros($tile) {lindex $span 1}]]
  set middle [expr {($tile_x0($tile) + $tile_x1($tile)) / 2.0}]
  set west {}
  set east {}
  foreach span $tile_macros($tile) {
    if {[lindex $span 1] < $middle} {
      lappend west [lindex $span 1]
    } elseif {[lindex $span 0] > $middle} {
      lappend east [lindex $span 0]
    }
  }
  if {$west ne {} && $east ne {}} {
    set channel_x0($tile) [tcl::mathfunc::max {*}$west]
    set channel_x1($tile) [tcl::mathfunc::min {*}$east]
  }
}
set expected_macros [expr {$halves ? 32 : 16}]
set whole_banks 0
dict for {key parts} $tile_banks {
  if {[lsort $parts] eq ($halves ? {0 1} : {0})} {
    incr whole_banks
  }
}
set channels [llength [array names channel_x0]]
if {$macro_count != $expected_macros || $whole_banks != 16 || $channels != 4
    || [lsort [array names channel_x0]] ne {0 1 2 3}} {
  fail "$macro_count macros make $whole_banks whole banks and $channels tile channels, $expected_macros macros, 16 banks and 4 channels expected"
  puts "check_bus_plan: FAIL ([llength $failures])"
  exit 1
}
if {$halves} {
  puts [format "ok: %d halves of 16 banks, %s, channels %s um" $macro_count $sram_halves \
    [join [lmap tile {0 1 2 3} {format "%.3f to %.3f" $channel_x0($tile) $channel_x1($tile)}] ", "]]
}

# Stations
# Planned places, as the bus plan gives them: the channel of the tile named for each ingress group, over the
# keep-out's height; the north strip over the keep-out; and each lane's quarter of the egress strip.
proc station_registers {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {[string match $pattern $name] && [register $inst] && ![string match *late_reset* $name]} {
      lappend members $inst
    }
  }
  return $members
}

# A station also holds the late reset register of its unit, which is no part of the bus.
proc station_reset {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    if {[string match $pattern $name] && [string match *late_reset* $name]} {
      lappend members $inst
    }
  }
  return $members
}

proc check_station {name pattern width x0 y0 x1 y1} {
  set members [station_registers $pattern]
  if {[llength $members] != $width} {
    fail "$name has [llength $members] registers, the plan has $width"
  }
  set resets [station_reset $pattern]
  if {[llength $resets] != 1} {
    fail "$name has [llength $resets] late reset registers, the plan has 1"
  }
  set outside 0
  foreach inst [concat $members $resets] {
    lassign [centre $inst] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail [format "%s: %d registers outside (%.1f %.1f) (%.1f %.1f)" $name $outside $x0 $y0 $x1 $y1]
  } else {
    puts [format "ok: %s, %d registers and its late reset in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] \
      $x0 $y0 $x1 $y1]
  }
  return $members
}

for {set group 0} {$group < 4} {incr group} {
  set tile [dict get $ingress_station_tile $group]
  set ingress($group) [check_station "ingress station $group" [format $ingress_station_pattern $group] \
    [dict get $bus_width ingress] \
    $channel_x0($tile) $keepout_y0 $channel_x1($tile) $keepout_y1]
}
set request [check_station "request station" $request_station_pattern [dict get $bus_width request] \
  $keepout_x0 $keepout_y1 $keepout_x1 [um [$core yMax]]]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$die_height - $lane * $die_height / 4.0}]
  set egress($lane) [check_station "egress station $lane" [format $egress_station_pattern $lane] \
    [dict get $bus_width egress] \
    $tile_x1(3) [expr {$top - $die_height / 4.0}] [um [$core xMax]] $top]
}

# Repeaters
# A wire may hold one repeater for each repeater_spacing of its hop's length between the registers, and a bus
# no more than its budget, which counts the repeaters on the paths of all its wires.
proc allowed {length} {
  return [expr {int(ceil($length / $::repeater_spacing))}]
}

proc hop_report {bus hop over total wires} {
  if {$over > 0} {
    fail "$bus, $hop: $over wires hold more repeaters than their length allows"
  } else {
    puts "ok: $bus, $hop: $total repeaters on the paths of $wires wires"
  }
  dict incr ::bus_repeaters $bus $total
}

set bus_repeaters [dict create]

# Ingress: launch register, station, arrival register
set launch_outside 0
for {set group 0} {$group < 4} {incr group} {
  set over_in 0
  set over_out 0
  set total_in 0
  set total_out 0
  foreach inst $ingress($group) {
    lassign [trace_back [$inst findITerm D]] source count
    if {$source ne "" && [register $source]} {
      incr total_in $count
      if {$count > [allowed [distance $source $inst]] + $station_hop_extra_repeaters} {
        incr over_in
        puts [format "over: ingress group %d, %s to %s, %d repeaters over %.1f um" $group [plain [$source getName]] \
          [plain [$inst getName]] $count [distance $source $inst]]
      }
      lassign [centre $source] x y
      if {$x > $tile_x0(0) || $y < $keepout_y0 || $y > $keepout_y1} {
        incr launch_outside
      }
    }
    foreach load [trace_forward [[$inst findITerm QN] getNet]] {
      lassign $load sink count
      if {[register $sink]} {
        incr total_out $count
        if {$count > [allowed [distance $inst $sink]] + $station_hop_extra_repeaters} {
          incr over_out
        }
      }
    }
  }
  hop_report ingress "group $group, launch to station" $over_in $total_in [llength $ingress($group)]
  hop_report ingress "group $group, station to arrival" $over_out $total_out [llength $ingress($group)]
}

if {$launch_outside > 0} {
  fail "$launch_outside launch registers stand outside the ingress strip at the keep-out's height"
} else {
  puts "ok: launch registers in the ingress strip at the keep-out's height"
}

# Read requests: input register, station, bank input registers in every tile
set over_in 0
set over_out 0
set total_in 0
set total_out 0
foreach inst $request {
  lassign [trace_back [$inst findITerm D]] source count
  if {$source ne "" && [register $source]} {
    incr total_in $count
    if {$count > [allowed [distance $source $inst]]} {
      incr over_in
    }
  }
  set loads [trace_forward [[$inst findITerm QN] getNet]]
  foreach load $loads {
    lassign $load sink count
    if {$count > [allowed [distance $inst $sink]] + $fanout_levels} {
      incr over_out
    }
  }
  incr total_out [tree_repeaters [[$inst findITerm QN] getNet]]
}
hop_report request "input to station" $over_in $total_in [llength $request]
hop_report request "station to tiles" $over_out $total_out [llength $request]

# Egress: lane registers of the four tiles, merge gates in tiles 1 to 3, station, output register
# Each tile's lane registers and merge gates for a lane stand in the tile's channel within the lane's quarter of the
# die's height. Tile 0's lane registers stand in the north strip for lanes 0 and 1 and in the south strip for lanes
# 2 and 3. Each path from a lane register to its station may hold one repeater for each repeater_spacing of its
# length.
proc lane_paths {net target buffers inverters cells} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[register $inst]} {
      if {$inst eq $target} {
        lappend paths [list [repeaters $buffers $inverters] $cells]
      }
      continue
    }
    set path_buffers $buffers
    set path_inverters $inverters
    set path_cells $cells
    if {[inverter $inst]} {
      incr path_inverters
    } elseif {[repeater $inst]} {
      incr path_buffers
    } else {
      lappend path_cells $inst
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend paths {*}[lane_paths [$output getNet] $target $path_buffers $path_inverters $path_cells]
      }
    }
  }
  return $paths
}

proc in_box {inst x0 y0 x1 y1} {
  lassign [centre $inst] x y
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set tile0_lanes [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set quarter_y0 [expr {$die_height * (3 - $lane) / 4.0}]
  set quarter_y1 [expr {$die_height * (4 - $lane) / 4.0}]
  if {$lane < 2} {
    set strip [list $keepout_x0 $keepout_y1 $keepout_x1 [um [$core yMax]]]
  } else {
    set strip [list $keepout_x0 [um [$core yMin]] $keepout_x1 $keepout_y0]
  }
  set total_in 0
  set total_out 0
  set over_in 0
  set over_out 0
  set misplaced 0
  set sources 0
  foreach inst $egress($lane) {
    lassign [fan_in [$inst findITerm D]] registers count
    foreach source $registers {
      if {![regexp {^u_tile_(\d+)\.} [plain [$source getName]] -> tile]} {
        continue
      }
      incr sources
      if {$tile == 0} {
        dict set tile0_lanes $source 1
        set box $strip
      } else {
        set box [list $channel_x0($tile) $quarter_y0 $channel_x1($tile) $quarter_y1]
      }
      if {![in_box $source {*}$box]} {
        incr misplaced
      }
      set paths {}
      foreach output [$source getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend paths {*}[lane_paths [$output getNet] $inst 0 0 {}]
        }
      }
      if {$paths eq {}} {
        fail "egress lane $lane: no path from [plain [$source getName]] to [plain [$inst getName]]"
      }
      foreach path $paths {
        lassign $path count cells
        incr total_in $count
        if {$count > [allowed [distance $source $inst]]} {
          incr over_in
        }
        foreach cell $cells {
          if {[regexp {^u_tile_(\d+)\.} [plain [$cell getName]] -> merge_tile]
              && ![in_box $cell $channel_x0($merge_tile) $quarter_y0 $channel_x1($merge_tile) $quarter_y1]} {
            incr misplaced
          }
        }
      }
    }
    foreach load [trace_forward [[$inst findITerm QN] getNet]] {
      lassign $load sink count
      incr total_out $count
      if {$count > [allowed [distance $inst $sink]]} {
        incr over_out
      }
    }
  }
  if {$misplaced > 0} {
    fail "egress lane $lane: $misplaced lane registers or merge gates stand outside their tile's channel in the lane's quarter, or outside tile 0's strip"
  } else {
    puts "ok: egress lane $lane: $sources lane registers and their merge gates in place"
  }
  hop_report egress "lane $lane, tiles to station" $over_in $total_in [llength $egress($lane)]
  hop_report egress "lane $lane, station to output" $over_out $total_out [llength $egress($lane)]
}

# Whether a load is a scan input, or a repeater whose output reaches only scan inputs, through more repeaters.
# Placement's repair can take a scan link's polarity from a lane's inverter and hang the link on its output through
# an inverter of its own.
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![repeater $inst]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst} {
      continue
    }
    if {![scan_load $load]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# Nets that carry tile 0's lanes, from its lane registers through any logic to the next registers
set tile0_lane_nets [dict create]
set pending {}
foreach source [dict keys $tile0_lanes] {
  lappend pending [[$source findITerm QN] getNet]
}
while {$pending ne {}} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $tile0_lane_nets [$net getName]]} {
    continue
  }
  dict set tile0_lane_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    # A net that also carries a scan link runs wherever the chain goes, so only its lane part is judged, by the
    # registers' own place above.
    if {[scan_load $iterm]} {
      dict unset tile0_lane_nets [$net getName]
    }
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![register $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Handles: output registers in the north strip, fed from the grant stage and the packet headers
set outside 0
set over_in 0
set over_out 0
set total_in 0
set total_out 0
set handles 0
foreach bterm [$block getBTerms] {
  if {![string match qm_hdl_* [$bterm getName]]} {
    continue
  }
  incr handles
  lassign [trace_back_net [$bterm getNet]] inst count
  if {$inst eq "" || ![register $inst]} {
    fail "handle port [$bterm getName] is not driven by a register through repeaters"
    continue
  }
  incr total_out $count
  lassign [centre $inst] x y
  if {$x < $keepout_x0 || $x > $keepout_x1 || $y < $keepout_y1} {
    incr outside
  }
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set pin_distance [expr {abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y)}]
  if {$count > [allowed $pin_distance]} {
    incr over_out
  }
  lassign [trace_back [$inst findITerm D]] source count
  incr total_in $count
  if {$source ne "" && $count > [allowed [distance $source $inst]]} {
    incr over_in
  }
}
if {$outside > 0} {
  fail "$outside of $handles handle output registers stand outside the north strip"
} else {
  puts "ok: $handles handle output registers in the north strip"
}
hop_report handles "sources to output registers" $over_in $total_in $handles
hop_report handles "output registers to pins" $over_out $total_out $handles

dict for {bus total} $bus_repeaters {
  if {$total > [dict get $repeater_budget $bus]} {
    fail "$bus bus holds $total repeaters, its budget is [dict get $repeater_budget $bus]"
  } else {
    puts "ok: $bus bus holds $total repeaters of a budget of [dict get $repeater_budget $bus]"
  }
}

# Layers from the global route
# Over the keep-out only M6 runs east and west, and tile 0's egress lanes stay in the north and south strips, on
# their horizontal layers.
if {![file readable $guide_file]} {
  fail "no global route guides in $guide_file"
} else {
  set middle [expr {round(($keepout_x0 + $keepout_x1) / 2.0 * $dbu)}]
  set ky0 [expr {round($keepout_y0 * $dbu)}]
  set ky1 [expr {round($keepout_y1 * $dbu)}]
  set crossing [dict create]
  set stray_layers 0
  set lane_crossings 0
  set lane_outside 0
  set channel [open $guide_file]
  set net ""
  while {[gets $channel line] >= 0} {
    if {$line eq "(" || $line eq ")"} {
      continue
    }
    if {[llength $line] == 1} {
      set net $line
      continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$x0 >= $middle || $x1 <= $middle} {
      continue
    }
    set y [expr {($y0 + $y1) / 2}]
    if {$y > $ky0 && $y < $ky1} {
      if {$layer ni {M6 M7}} {
        incr stray_layers
      } elseif {$layer eq "M6"} {
        dict set crossing $net 1
      }
    }
    if {[dict exists $tile0_lane_nets $net] && $x1 - $x0 > 2 * ($y1 - $y0)} {
      incr lane_crossings
      if {($y > $ky0 && $y < $ky1) || $layer ni {M2 M4 M6}} {
        incr lane_outside
        if {$lane_outside <= 5} {
          puts [format "lane guide: %s on %s at y %.1f, x %.1f to %.1f" $net $layer [um $y] [um $x0] [um $x1]]
        }
      }
    }
  }
  close $channel
  set tracks [expr {int(($keepout_y1 - $keepout_y0) / 0.064)}]
  if {$stray_layers > 0} {
    fail "$stray_layers guides cross the keep-out below M6"
  }
  if {[dict size $crossing] > [dict get $track_budget keepout_m6]} {
    fail "[dict size $crossing] nets cross the keep-out on M6, the plan allows [dict get $track_budget keepout_m6] of $tracks tracks"
  } else {
    puts "ok: [dict size $crossing] nets cross the keep-out on M6, of $tracks tracks"
  }
  if {$lane_outside > 0} {
    fail "$lane_outside guides of tile 0's egress lanes cross the keep-out or leave the strips' horizontal layers"
  } else {
    puts "ok: tile 0's egress lanes pass the keep-out column in the north and south strips, $lane_crossings guides"
  }
}

# Result
if {[llength $failures] > 0} {
  puts "check_bus_plan: FAIL ([llength $failures])"
  exit 1
}
puts "check_bus_plan: PASS"
