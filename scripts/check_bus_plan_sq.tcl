# Placed square floorplan against its bus plan: station and lane boxes, repeaters by hop, M6 use in the global route

source [file join [file dirname [info script]] .. flow kit.tcl]
if {![info exists ::env(FLOW_SETTINGS)] || $::env(FLOW_SETTINGS) eq ""} {
  set ::env(FLOW_SETTINGS) [file join [file dirname [info script]] .. flow settings_sq.tcl]
}
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(BUS_PLAN_SETTINGS)] && $::env(BUS_PLAN_SETTINGS) ne ""} {
  source $::env(BUS_PLAN_SETTINGS)
} else {
  source [file join [file dirname [info script]] .. flow bus_plan_sq.tcl]
}

read_def $::env(PNR_DIR)/place.def
set guide_file $::env(PNR_DIR)/reports/place.guide

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

proc in_box {inst box} {
  lassign [centre $inst] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= [um $x0] && $x <= [um $x1] && $y >= [um $y0] && $y <= [um $y1]}]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return [format "(%.1f %.1f) (%.1f %.1f)" [um $x0] [um $y0] [um $x1] [um $y1]]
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

# Loads of an output pin, through repeaters: a list of {cell repeaters pin}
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
      lappend loads [list $inst [repeaters $buffers $inverters] [[$iterm getMTerm] getName]]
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

# Registers that feed a pin through any logic
proc fan_in {iterm} {
  set registers {}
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
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $registers
}

# Paths from a lane register to its station register: a list of {repeaters cells route}, the cells being the
# logic other than repeaters met on the way and the route every cell in order
proc lane_paths {net target buffers inverters cells route} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[register $inst]} {
      if {$inst eq $target && [[$iterm getMTerm] getName] ne "SI"} {
        lappend paths [list [repeaters $buffers $inverters] $cells $route]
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
        lappend paths {*}[lane_paths [$output getNet] $target $path_buffers $path_inverters $path_cells \
          [concat $route [list $inst]]]
      }
    }
  }
  return $paths
}

# Paths back from a pin to the registers and macros that feed it through any logic: a list of {source route},
# the route being every cell met on the way, the source's end first. A macro ends a path because its outputs
# are launched by its clock.
proc paths_back {iterm {route {}}} {
  set paths {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set driver [$candidate getInst]
    if {[register $driver] || [[$driver getMaster] isBlock]} {
      lappend paths [list $driver $route]
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend paths {*}[paths_back $input [concat [list $driver] $route]]
      }
    }
  }
  return $paths
}

# Length of a path summed from cell to cell
proc path_length {source route target} {
  set length 0.0
  set previous $source
  foreach inst [concat $route [list $target]] {
    set length [expr {$length + [distance $previous $inst]}]
    set previous $inst
  }
  return $length
}

# Floorplan from the layout
# The keep-out is the M5 obstruction. Each tile's macros give its extent and row, a tile in the lower half of the
# core being in the south row, and each row's macros give its height and the boxes that a crossing must span.
set core [$block getCoreArea]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  error "check_bus_plan: no M5 obstruction gives the keep-out"
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  regexp $bank_name_pattern [plain [$inst getName]] -> tile bank
  set box [$inst getBBox]
  if {![info exists tile_x0($tile)] || [$box xMin] < $tile_x0($tile)} {
    set tile_x0($tile) [$box xMin]
  }
  if {![info exists tile_x1($tile)] || [$box xMax] > $tile_x1($tile)} {
    set tile_x1($tile) [$box xMax]
  }
  set row [expr {[$box yMax] < $core_middle_y ? "south" : "north"}]
  set tile_row($tile) $row
  lappend row_macros($row) [list [$box xMin] [$box xMax]]
  if {![info exists row_y0($row)] || [$box yMin] < $row_y0($row)} {
    set row_y0($row) [$box yMin]
  }
  if {![info exists row_y1($row)] || [$box yMax] > $row_y1($row)} {
    set row_y1($row) [$box yMax]
  }
}
if {$macro_count != 16 || [array size tile_row] != 4} {
  error "check_bus_plan: $macro_count macros in [array size tile_row] tiles, 16 in 4 expected"
}
set band_y0 $row_y1(south)
set band_y1 $row_y0(north)
foreach tile {0 1 2 3} {
  set tile_side($tile) [expr {$tile_x0($tile) < $keepout_x0 ? "west" : "east"}]
  set tile_at($tile_row($tile).$tile_side($tile)) $tile
  puts [format "tile %d: %s row, %s, x %.3f to %.3f" $tile $tile_row($tile) $tile_side($tile) \
    [um $tile_x0($tile)] [um $tile_x1($tile)]]
}
if {[array size tile_at] != 4} {
  error "check_bus_plan: two tiles share a row and side"
}
puts [format "keep-out: (%.3f %.3f) (%.3f %.3f)" [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]]
foreach row {south north} {
  puts [format "%s row: y %.3f to %.3f" $row [um $row_y0($row)] [um $row_y1($row)]]
}

# Planned boxes
# The boxes follow the placement's rule: west of the keep-out a station takes the band's width, east of it
# ingress_station_width, at the east edge egress_station_width, each as tall as its cells need at
# station_density. Cell areas are those of the placed masters.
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

proc station_height {members width} {
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {int(ceil($area / $::station_density / $width / $row)) * $row}]
}

# Register behind a net, through buffers and inverters, as the placement finds the launch and handle registers
proc driver_register {net} {
  lassign [trace_back_net $net] driver count
  if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
    return $driver
  }
  return ""
}

set halo [expr {round($macro_row_halo * $dbu)}]
set band_top [expr {$band_y1 - $halo}]
set band_bottom [expr {$band_y0 + $halo}]
set west_x0 [$core xMin]
set west_x1 [expr {$keepout_x0 - $halo}]
set east_x0 [expr {$keepout_x1 + $halo}]
set station_width [expr {round($ingress_station_width * $dbu)}]
set middle [expr {($keepout_y0 + $keepout_y1) / 2}]

proc check_station {name pattern width box} {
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
    if {![in_box $inst $box]} {
      incr outside
      if {$outside <= 5} {
        puts [format "outside: %s at (%.2f %.2f)" [plain [$inst getName]] {*}[centre $inst]]
      }
    }
  }
  if {$outside > 0} {
    fail "$name: $outside registers outside [box_text $box]"
  } else {
    puts "ok: $name, [llength $members] registers and its late reset in [box_text $box]"
  }
  return $members
}

# Stations
foreach group {0 1 2 3} {
  set pattern [format $ingress_station_pattern $group]
  set members [concat [station_registers $pattern] [station_reset $pattern]]
  if {$tile_side($group) eq "west"} {
    set x0 $west_x0
    set x1 $west_x1
  } else {
    set x0 $east_x0
    set x1 [expr {$east_x0 + $station_width}]
  }
  set height [station_height $members [expr {$x1 - $x0}]]
  if {$tile_row($group) eq "north"} {
    set box [list $x0 [expr {$band_top - $height}] $x1 $band_top]
  } else {
    set box [list $x0 $band_bottom $x1 [expr {$band_bottom + $height}]]
  }
  set ingress($group) [check_station "ingress station $group" $pattern [dict get $bus_width ingress] $box]
}

set members [concat [station_registers $request_station_pattern] [station_reset $request_station_pattern]]
set height [station_height $members $station_width]
set y0 [expr {$middle - $height / 2}]
set request [check_station "request station" $request_station_pattern [dict get $bus_width request] \
  [list $east_x0 $y0 [expr {$east_x0 + $station_width}] [expr {$y0 + $height}]]]

set lane_height [expr {($band_top - $band_bottom) / 4}]
set egress_x1 [$core xMax]
set egress_x0 [expr {$egress_x1 - round($egress_station_width * $dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set pattern [format $egress_station_pattern $lane]
  set members [concat [station_registers $pattern] [station_reset $pattern]]
  set height [station_height $members [expr {$egress_x1 - $egress_x0}]]
  set y0 [expr {$band_top - $lane * $lane_height - $lane_height / 2 - $height / 2}]
  set egress($lane) [check_station "egress station $lane" $pattern [dict get $bus_width egress] \
    [list $egress_x0 $y0 $egress_x1 [expr {$y0 + $height}]]]
}

# Launch and handle registers
set launch {}
foreach group {0 1 2 3} {
  foreach inst $ingress($group) {
    set driver [driver_register [[$inst findITerm D] getNet]]
    if {$driver ne ""} {
      lappend launch $driver
    }
  }
}
set launch [lsort -unique $launch]
set height [station_height $launch [expr {$west_x1 - $west_x0}]]
set y0 [expr {$middle - $height / 2}]
set launch_box [list $west_x0 $y0 $west_x1 [expr {$y0 + $height}]]

set handles {}
set handle_ports 0
foreach bterm [$block getBTerms] {
  if {[string match qm_hdl_* [$bterm getName]]} {
    incr handle_ports
    set driver [driver_register [$bterm getNet]]
    if {$driver eq ""} {
      fail "handle port [$bterm getName] is not driven by a register through repeaters"
    } else {
      lappend handles $driver
    }
  }
}
set handles [lsort -unique $handles]
set gap_x0 [expr {$tile_x1($tile_at(north.west)) + $halo}]
set gap_x1 [expr {$tile_x0($tile_at(north.east)) - $halo}]
set height [station_height $handles [expr {$gap_x1 - $gap_x0}]]
set handle_box [list $gap_x0 [expr {[$core yMax] - $height}] $gap_x1 [$core yMax]]

foreach {name members box} [list "launch registers" $launch $launch_box \
    "handle output registers" $handles $handle_box] {
  set outside 0
  foreach inst $members {
    if {![in_box $inst $box]} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "$outside of [llength $members] $name stand outside [box_text $box]"
  } else {
    puts "ok: [llength $members] $name in [box_text $box]"
  }
}

# Repeaters
# A wire may hold one repeater for each repeater_spacing of its hop's length between the registers, and a bus
# no more than its budget, which counts the repeaters on the paths of all its wires. A hop's label gives the
# range of its wires' lengths.
proc allowed {length} {
  return [expr {int(ceil($length / $::repeater_spacing))}]
}

set bus_repeaters [dict create]

proc hop_start {} {
  set ::hop [dict create over 0 total 0 shortest {} longest 0 along {}]
}

# Longest path of a hop summed from cell to cell, reported beside its register to register lengths
proc hop_along {length} {
  set along [dict get $::hop along]
  if {$along eq {} || $length > $along} {
    dict set ::hop along $length
  }
}

proc hop_wire {count length extra label {tally 1}} {
  if {$tally} {
    dict incr ::hop total $count
  }
  set shortest [dict get $::hop shortest]
  if {$shortest eq {} || $length < $shortest} {
    dict set ::hop shortest $length
  }
  if {$length > [dict get $::hop longest]} {
    dict set ::hop longest $length
  }
  if {$count > [allowed $length] + $extra} {
    dict incr ::hop over
    if {[dict get $::hop over] <= 5} {
      puts [format "over: %s, %d repeaters over %.1f um" $label $count $length]
    }
  }
}

proc hop_report {bus hop wires} {
  set over [dict get $::hop over]
  set total [dict get $::hop total]
  if {[dict get $::hop shortest] ne {}} {
    set range [format "%.0f to %.0f um" [dict get $::hop shortest] [dict get $::hop longest]]
    if {[dict get $::hop along] ne {}} {
      append range [format ", longest path %.0f um cell to cell" [dict get $::hop along]]
    }
    set hop "$hop ($range)"
  }
  if {$over > 0} {
    fail "$bus, $hop: $over wires hold more repeaters than their length allows"
  } else {
    puts "ok: $bus, $hop: $total repeaters on the paths of $wires wires"
  }
  dict incr ::bus_repeaters $bus $total
}

# Ingress: launch register, station, arrival register in the group's tile
# The level's ingress hops may hold station_hop_extra_repeaters more than their length gives.
foreach group {0 1 2 3} {
  hop_start
  foreach inst $ingress($group) {
    lassign [trace_back [$inst findITerm D]] source count
    if {$source ne "" && [register $source]} {
      hop_wire $count [distance $source $inst] $station_hop_extra_repeaters \
        "ingress group $group, [plain [$source getName]] to [plain [$inst getName]]"
    }
  }
  hop_report ingress "group $group, launch to station" [llength $ingress($group)]

  hop_start
  set strays 0
  foreach inst $ingress($group) {
    foreach load [trace_forward [[$inst findITerm QN] getNet]] {
      lassign $load sink count pin
      if {[register $sink] && $pin ne "SI"} {
        if {![string match u_tile_${group}.* [plain [$sink getName]]]} {
          incr strays
        }
        hop_wire $count [distance $inst $sink] $station_hop_extra_repeaters \
          "ingress group $group, [plain [$inst getName]] to [plain [$sink getName]]"
      }
    }
  }
  hop_report ingress "group $group, station to arrival" [llength $ingress($group)]
  if {$strays > 0} {
    fail "ingress group $group: $strays arrival registers stand outside tile $group"
  }
}

# Read requests: input register, station, bank input registers in every tile
# The station hop's budget counts each repeater of its fan-out tree once.
hop_start
foreach inst $request {
  lassign [trace_back [$inst findITerm D]] source count
  if {$source ne "" && [register $source]} {
    hop_wire $count [distance $source $inst] 0 "read request, [plain [$source getName]] to [plain [$inst getName]]"
  }
}
hop_report request "input to station" [llength $request]

hop_start
foreach inst $request {
  set net [[$inst findITerm QN] getNet]
  foreach load [trace_forward $net] {
    lassign $load sink count pin
    if {$pin eq "SI"} {
      continue
    }
    hop_wire $count [distance $inst $sink] $fanout_levels \
      "read request, [plain [$inst getName]] to [plain [$sink getName]]" 0
  }
  dict incr hop total [tree_repeaters $net]
}
hop_report request "station to tiles" [llength $request]

# Egress: read words from the banks, lane registers and merge gates of all four tiles east of the keep-out,
# station, output register
# The lane registers and merge gates stand in the middle band east of the gaps' west edges, which is the east band
# with the strips beside the keep-out's east end, or in the mouths of the two gaps between each row's tiles. A
# failure names the cell farthest from the band.
set north_gap [list $tile_x1($tile_at(north.west)) $band_y1 $tile_x0($tile_at(north.east)) [$core yMax]]
set south_gap [list $tile_x1($tile_at(south.west)) [$core yMin] $tile_x0($tile_at(south.east)) $band_y0]
set lane_box [list [expr {min([lindex $north_gap 0], [lindex $south_gap 0])}] $band_y0 $egress_x0 $band_y1]
set lane_area_text "the east band [box_text $lane_box] or the gaps [box_text $north_gap] [box_text $south_gap]"

proc in_lane_area {inst} {
  return [expr {[in_box $inst $::lane_box] || [in_box $inst $::north_gap] || [in_box $inst $::south_gap]}]
}

proc box_distance {inst box} {
  lassign [centre $inst] x y
  lassign $box x0 y0 x1 y1
  return [expr {max([um $x0] - $x, 0, $x - [um $x1]) + max([um $y0] - $y, 0, $y - [um $y1])}]
}

proc farthest {insts box} {
  set far {}
  foreach inst $insts {
    lappend far [list [box_distance $inst $box] $inst]
  }
  set far [lsort -real -decreasing -index 0 $far]
  foreach entry [lrange $far 0 4] {
    set inst [lindex $entry 1]
    puts [format "outside: %s at (%.2f %.2f)" [plain [$inst getName]] {*}[centre $inst]]
  }
  set inst [lindex $far 0 1]
  return [format "farthest %s at (%.2f %.2f)" [plain [$inst getName]] {*}[centre $inst]]
}

# Lane registers
foreach tile {0 1 2 3} {
  set members [concat [station_registers u_tile_${tile}.own_data*] [station_registers u_tile_${tile}.own_valid*]]
  set outside {}
  foreach inst $members {
    if {![in_lane_area $inst]} {
      lappend outside $inst
    }
  }
  if {$members eq {}} {
    fail "tile $tile: no lane registers in the netlist"
  } elseif {$outside ne {}} {
    fail [format "tile %d: %d of %d lane registers stand outside %s, %d inside, %s" $tile [llength $outside] \
      [llength $members] $lane_area_text [expr {[llength $members] - [llength $outside]}] \
      [farthest $outside $lane_box]]
  } else {
    puts "ok: tile $tile: [llength $members] lane registers in $lane_area_text"
  }
}

# Read stage: read words and lane selects, from the banks to each tile's lane registers
# The hops run from every register or macro behind a lane register's data pin. A macro or a register that feeds
# at most one lane register of each lane carries a read word, one that feeds more is a lane select. The read stage
# is a timing path of the SRAM's read, which sign-off's slack check holds, and not a hop of the bus, so its lengths
# and repeaters are reported here and counted in no budget. The select trees fan out to 32 to 128 registers, for
# which the bus's rule of one repeater every 60 um does not speak.
foreach tile {0 1 2 3} {
  set members [station_registers u_tile_${tile}.own_data*]
  set paths {}
  set fed [dict create]
  foreach inst $members {
    foreach path [paths_back [$inst findITerm D]] {
      lassign $path source route
      lappend paths [list $source $inst $route]
      dict set fed $source $inst 1
    }
  }
  set shared [dict create]
  foreach {kind name} {word "read words" select "lane selects"} {
    hop_start
    set counted [dict size $shared]
    foreach path $paths {
      lassign $path source inst route
      set word [expr {[[$source getMaster] isBlock] || [dict size [dict get $fed $source]] <= 4}]
      if {$word != ($kind eq "word")} {
        continue
      }
      set buffers 0
      set inverters 0
      foreach cell $route {
        if {[inverter $cell]} {
          incr inverters
          dict set shared $cell 1
        } elseif {[repeater $cell]} {
          incr buffers
          dict set shared $cell 1
        }
      }
      hop_wire [repeaters $buffers $inverters] [distance $source $inst] 1000 \
        "egress tile $tile, [plain [$source getName]] to [plain [$inst getName]]" 0
      hop_along [path_length $source $route $inst]
    }
    puts [format "read stage: tile %d, %s to lane registers, %.0f to %.0f um, longest path %.0f um cell to cell,\
      %d repeaters on the paths of %d lane registers" $tile $name [dict get $hop shortest] [dict get $hop longest] \
      [dict get $hop along] [expr {[dict size $shared] - $counted}] [llength $members]]
  }
}

# Lanes: lane registers of the four tiles, merge gates in tiles 1 to 3, station
# Every station register must be fed from lane registers of all four tiles, and along each path the merge gates
# must follow the chain's order from tile 0 to tile 3. The hop's repeaters are held to its register to register
# length, and its longest path from cell to cell is only reported.
for {set lane 0} {$lane < 4} {incr lane} {
  hop_start
  set sources 0
  set misplaced 0
  set strays [dict create]
  foreach inst $egress($lane) {
    set tiles {}
    foreach source [fan_in [$inst findITerm D]] {
      if {![regexp {^u_tile_(\d+)\.} [plain [$source getName]] -> tile]} {
        continue
      }
      incr sources
      lappend tiles $tile
      if {![in_lane_area $source]} {
        dict set strays $source 1
      }
      set paths {}
      foreach output [$source getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend paths {*}[lane_paths [$output getNet] $inst 0 0 {} {}]
        }
      }
      if {$paths eq {}} {
        fail "egress lane $lane: no path from [plain [$source getName]] to [plain [$inst getName]]"
      }
      foreach path $paths {
        lassign $path count cells route
        hop_wire $count [distance $source $inst] 0 \
          "egress lane $lane, [plain [$source getName]] to [plain [$inst getName]]"
        hop_along [path_length $source $route $inst]
        set previous $tile
        foreach cell $cells {
          if {![in_lane_area $cell]} {
            dict set strays $cell 1
          }
          if {[regexp {^u_tile_(\d+)\.} [plain [$cell getName]] -> merge_tile]} {
            if {$merge_tile < $previous} {
              incr misplaced
            }
            set previous $merge_tile
          }
        }
      }
    }
    if {[lsort -unique $tiles] ne {0 1 2 3}} {
      incr misplaced
      if {$misplaced <= 5} {
        puts "chain: [plain [$inst getName]] is fed from tiles [lsort -unique $tiles]"
      }
    }
  }
  if {[dict size $strays] > 0} {
    fail "egress lane $lane: [dict size $strays] lane registers or merge gates stand outside the east band and\
      its gaps, [farthest [dict keys $strays] $lane_box]"
  }
  if {$misplaced > 0} {
    fail "egress lane $lane: $misplaced lane registers or merge gates stand outside the chain from tile 0 to tile 3"
  }
  if {[dict size $strays] == 0 && $misplaced == 0} {
    puts "ok: egress lane $lane: $sources lane registers and their merge gates in place"
  }
  hop_report egress "lane $lane, tiles to station" [llength $egress($lane)]

  hop_start
  foreach inst $egress($lane) {
    foreach load [trace_forward [[$inst findITerm QN] getNet]] {
      lassign $load sink count pin
      if {$pin eq "SI"} {
        continue
      }
      hop_wire $count [distance $inst $sink] 0 "egress lane $lane, [plain [$inst getName]] to [plain [$sink getName]]"
    }
  }
  hop_report egress "lane $lane, station to output" [llength $egress($lane)]
}

# Handles: grant stage and packet headers, output registers, pins
hop_start
foreach inst $handles {
  lassign [trace_back [$inst findITerm D]] source count
  if {$source ne "" && [register $source]} {
    hop_wire $count [distance $source $inst] 0 "handle, [plain [$source getName]] to [plain [$inst getName]]"
  }
}
hop_report handles "sources to output registers" $handle_ports

hop_start
foreach bterm [$block getBTerms] {
  if {![string match qm_hdl_* [$bterm getName]]} {
    continue
  }
  lassign [trace_back_net [$bterm getNet]] inst count
  if {$inst eq "" || ![register $inst]} {
    continue
  }
  lassign [centre $inst] x y
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  hop_wire $count [expr {abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y)}] 0 "handle, [$bterm getName]"
}
hop_report handles "output registers to pins" $handle_ports

dict for {bus total} $bus_repeaters {
  if {$total > [dict get $repeater_budget $bus]} {
    fail "$bus bus holds $total repeaters, its budget is [dict get $repeater_budget $bus]"
  } else {
    puts "ok: $bus bus holds $total repeaters of a budget of [dict get $repeater_budget $bus]"
  }
}

# Tracks
# M6 tracks over the keep-out's height, and over each macro row's height less those that its M6 straps take.
# A strap takes every track within half a pitch of its edges.
set m6 [$tech findLayer M6]
set track_ys [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
        lappend straps [list [$sbox xMin] [expr {[$sbox yMin] - $pitch / 2}] [$sbox xMax] \
          [expr {[$sbox yMax] + $pitch / 2}]]
      }
    }
  }
}

proc free_tracks {y0 y1 x0 x1} {
  set count 0
  foreach y $::track_ys {
    if {$y < $y0 || $y > $y1} {
      continue
    }
    set free 1
    foreach strap $::straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$y > $sy0 && $y < $sy1 && $sx0 < $x1 && $sx1 > $x0} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}

set keepout_tracks [free_tracks $keepout_y0 $keepout_y1 $keepout_x0 $keepout_x1]
foreach row {south north} {
  set row_macros($row) [lsort -integer -index 0 $row_macros($row)]
  set row_tracks($row) [free_tracks $row_y0($row) $row_y1($row) [lindex $row_macros($row) 0 0] \
    [lindex $row_macros($row) end 1]]
}

# Layers from the global route
# A net crosses the keep-out when its M6 guides at the keep-out's height join up across its whole width, and runs
# over a macro when its M6 guides within the row's height join up across the macro's width.
# A guide below M6 counts as inside the keep-out only when it reaches more than one global routing cell into it,
# since a cell beside the keep-out can share its edge cell.
proc merged {intervals} {
  set spans {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {$spans ne {} && $x0 <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}

proc spans_over {intervals x0 x1} {
  foreach span [merged $intervals] {
    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
      return 1
    }
  }
  return 0
}

proc judge_net {net} {
  upvar #0 net_spans spans
  if {[info exists spans(keepout)]
      && [spans_over $spans(keepout) $::keepout_x0 $::keepout_x1]} {
    dict set ::crossing keepout $net 1
  }
  foreach row {south north} {
    if {![info exists spans($row)]} {
      continue
    }
    set index 0
    foreach macro $::row_macros($row) {
      if {[spans_over $spans($row) {*}$macro]} {
        dict set ::crossing $row $net 1
        dict incr ::macro_nets $row.$index
      }
      incr index
    }
  }
  array unset spans
}

if {![file readable $guide_file]} {
  fail "no global route guides in $guide_file"
} else {
  set crossing [dict create keepout {} south {} north {}]
  set macro_nets [dict create]
  set low_guides {}
  set gcell {}
  set guides 0
  set net ""
  set channel [open $guide_file]
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      continue
    }
    if {$line eq ")"} {
      judge_net $net
      continue
    }
    if {[llength $line] == 1} {
      set net $line
      continue
    }
    lassign $line x0 y0 x1 y1 layer
    incr guides
    if {$gcell eq {}} {
      set gcell [expr {min($x1 - $x0, $y1 - $y0)}]
    }
    if {$layer eq "M6"} {
      set y [expr {($y0 + $y1) / 2}]
      if {$y > $keepout_y0 && $y < $keepout_y1} {
        lappend net_spans(keepout) [list $x0 $x1]
      }
      foreach row {south north} {
        if {$y1 > $row_y0($row) && $y0 < $row_y1($row)} {
          lappend net_spans($row) [list $x0 $x1]
        }
      }
    } elseif {$layer in {M1 M2 M3 M4 M5}} {
      if {$x1 > $keepout_x0 && $x0 < $keepout_x1 && $y1 > $keepout_y0 && $y0 < $keepout_y1} {
        lappend low_guides [list $net $x0 $y0 $x1 $y1 $layer]
      }
    }
  }
  close $channel

  if {$guides == 0} {
    fail "no global route guides in $guide_file"
  } else {
    set stray 0
    foreach guide $low_guides {
      lassign $guide name x0 y0 x1 y1 layer
      if {$x1 > $keepout_x0 + $gcell && $x0 < $keepout_x1 - $gcell
          && $y1 > $keepout_y0 + $gcell && $y0 < $keepout_y1 - $gcell} {
        incr stray
        if {$stray <= 5} {
          puts [format "low guide: %s on %s at (%.2f %.2f) (%.2f %.2f)" $name $layer [um $x0] [um $y0] [um $x1] \
            [um $y1]]
        }
      }
    }
    if {$stray > 0} {
      fail "$stray guides cross the keep-out below M6"
    }

    set count [dict size [dict get $crossing keepout]]
    set budget [dict get $track_budget keepout_m6]
    if {$count > $budget} {
      fail "$count nets cross the keep-out on M6, the plan allows $budget of $keepout_tracks tracks"
    } else {
      puts "ok: $count nets cross the keep-out on M6, of $keepout_tracks tracks"
    }
    # Nets over each macro of a row, for the row's worst single crossing
    foreach row {south north} {
      set index 0
      foreach macro $row_macros($row) {
        set nets [expr {[dict exists $macro_nets $row.$index] ? [dict get $macro_nets $row.$index] : 0}]
        puts [format "%s row, macro %d at x %.1f to %.1f: %d nets over it on M6" $row $index [um [lindex $macro 0]] \
          [um [lindex $macro 1]] $nets]
        incr index
      }
    }
    # A row's tracks are those of one crossing, so its budget holds the busiest of its macros.
    foreach row {south north} {
      set count 0
      set busiest 0
      for {set index 0} {$index < [llength $row_macros($row)]} {incr index} {
        if {[dict exists $macro_nets $row.$index] && [dict get $macro_nets $row.$index] > $count} {
          set count [dict get $macro_nets $row.$index]
          set busiest $index
        }
      }
      set budget [dict get $track_budget ${row}_row_m6]
      set where [format "at macro %d, %d nets over any of them" $busiest [dict size [dict get $crossing $row]]]
      if {$count > $budget} {
        fail "$count nets run over the $row row's macros on M6 $where, the plan allows $budget of $row_tracks($row) tracks"
      } else {
        puts "ok: $count nets run over the $row row's macros on M6 $where, of $row_tracks($row) tracks, budget $budget"
      }
    }
  }
}

# Result
if {[llength $failures] > 0} {
  puts "check_bus_plan: FAIL ([llength $failures])"
  exit 1
}
puts "check_bus_plan: PASS"
