set flow [file join [file dirname [info script]] .. flow]
source [file join $flow scenes.tcl]
source [file join $flow settings.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
read_spef $::env(ECO_START_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports
source $::env(ECO_PATCH)

proc eco_fail {message} {
  puts "eco2: FAIL $message"
  exit 1
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    eco_fail "no cell $name in the libraries"
  }
  return $master
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net whose pins change loses its wires, so the router wires it again
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Registers and clock gates by their cell names, since the database alone does not mark them
proc sequential {master} {
  return [regexp {^(DFF|SDF|ICG)} [$master getName]]
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental

# Registers of the start by name, without the suffix that synthesis gives an inferred flop
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[sequential [$inst getMaster]]} {
    dict set register_of [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

# Patch
# The cones come from the changed RTL's netlist with the names that eco/cones.py gave them. New registers are the
# block's scan flops unless the scan settings keep them plain.
set new_cells {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [find_master $master] $name]
}
proc excluded {name} {
  foreach pattern $::scan_excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach entry $eco_registers {
  lassign $entry name master clock
  if {[excluded $name]} {
    regsub {^SDFHx(\d)} $master {DFFHQNx\1} master
  }
  # The database keeps a flop's bit index escaped, as the start's own flops have it.
  set inst [odb::dbInst_create $block [find_master $master] [string map [list \[ \\\[ \] \\\]] $name]]
  lappend new_cells $inst
  lappend new_flops [list $inst $clock]
}

set patch_nets [dict create]
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::patch_nets $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        eco_fail "no port $name"
      }
      return [$bterm getNet]
    }
    leaf - new_register {
      if {$kind eq "leaf" && [dict exists $::register_of $name]} {
        set inst [dict get $::register_of $name]
      } else {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        eco_fail "no instance $name for a cone's leaf"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco2_leaf_[$inst getId]_[regsub -all {\W} $pin _]"]
      }
      return [$iterm getNet]
    }
  }
  eco_fail "unknown reference $reference"
}

foreach entry $eco_connections {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  connect [$inst findITerm $pin] [reference_net $reference]
}

# Changed registers take their new cones, and what drove them before is swept once it drives nothing
set sweep {}
foreach entry $eco_rewires {
  lassign $entry base pin reference
  if {![dict exists $register_of $base]} {
    eco_fail "no register $base to rewire"
  }
  set iterm [[dict get $register_of $base] findITerm $pin]
  lappend sweep [$iterm getNet]
  connect $iterm [reference_net $reference]
}
set swept 0
while {$sweep ne {}} {
  set sweep [lassign $sweep net]
  if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[sequential $master] || [$master isBlock]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $other ne $net} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
        if {[llength [$other getBTerms]] > 0} {
          set used 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$used} {
      continue
    }
    foreach other $inputs {
      touch $other
      lappend sweep $other
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco2: [llength $eco_cells] cone cells and [llength $eco_registers] registers added, [llength $eco_rewires]\
  register inputs rewired, $swept cells swept"


# The detailed placer moves the given cells to free sites nearby while every other cell is locked.
proc place_alone {insts} {
  set block [ord::get_db_block]
  set own [dict create]
  foreach inst $insts {
    dict set own [$inst getId] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $own [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set box $::keepout_box
  foreach inst $insts {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin]
        && [$cell yMin] < [$box yMax]} {
      eco_fail "[$inst getName] stands in the keep-out"
    }
  }
}

# Placement of the patch
# Each new cell starts at the mean of the placed cells it connects to, over nets of modest size, and the detailed
# placer moves it to free sites nearby while every other cell is locked.
set core [$block getCoreArea]
set keepout [lindex [$block getObstructions] 0]
if {$keepout eq ""} {
  eco_fail "no keep-out obstruction in the start"
}
set keepout_box [$keepout getBBox]
set clearance [expr {round(2.0 * $dbu)}]
proc outside_keepout {x y} {
  set box $::keepout_box
  set x0 [expr {[$box xMin] - $::clearance}]
  set x1 [expr {[$box xMax] + $::clearance}]
  set y0 [expr {[$box yMin] - $::clearance}]
  set y1 [expr {[$box yMax] + $::clearance}]
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    return [list $x $y]
  }
  set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
  return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
}

# A new register starts at the centre of the start's cells of its own unit (u_tile_3, u_status, ...), so a tile's
# flag stays in its tile and the counter beside the status unit. A cone cell starts at the mean of the start's
# cells that drive its inputs, where it has such, so the wires that it adds to the start's nets stay short, and
# else at the mean of the new cells it connects to.
set unit_sum [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_0-9]+)\.} [string map {\\ {}} [$inst getName]] -> unit] && [$inst isPlaced]} {
    lassign [inst_center $inst] x y
    if {[dict exists $unit_sum $unit]} {
      lassign [dict get $unit_sum $unit] sum_x sum_y count
      dict set unit_sum $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    } else {
      dict set unit_sum $unit [list $x $y 1]
    }
  }
}
set placed_at [dict create]
set new_ids [dict create]
foreach inst $new_cells {
  dict set new_ids [$inst getId] 1
}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  if {![regexp {^(u_[a-z_0-9]+)\.} [string map {\\ {}} [$inst getName]] -> unit] || ![dict exists $unit_sum $unit]} {
    eco_fail "new register [$inst getName] belongs to no unit of the start"
  }
  lassign [dict get $unit_sum $unit] sum_x sum_y count
  dict set placed_at [$inst getId] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set fixed([$inst getId]) 1
}
proc mean_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_cells {
    if {[dict exists $placed_at [$inst getId]] && [info exists fixed([$inst getId])]} {
      continue
    }
    set start_drivers {}
    set new_neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $new_ids [$neighbour getId]]} {
          if {[dict exists $placed_at [$neighbour getId]]} {
            lappend new_neighbours [dict get $placed_at [$neighbour getId]]
          }
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal] && [$neighbour isPlaced]} {
          lappend start_drivers [inst_center $neighbour]
        }
      }
      if {[$iterm isInputSignal] && [llength [$net getBTerms]] > 0} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        lappend start_drivers [list [$box xMin] [$box yMin]]
      }
    }
    if {$start_drivers ne {}} {
      dict set placed_at [$inst getId] [mean_of $start_drivers]
      set fixed([$inst getId]) 1
    } elseif {$new_neighbours ne {}} {
      dict set placed_at [$inst getId] [mean_of $new_neighbours]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed_at [$inst getId]]} {
    eco_fail "new cell [$inst getName] connects to nothing placed"
  }
  lassign [outside_keepout {*}[dict get $placed_at [$inst getId]]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
place_alone $new_cells

# Clock leaves
# A new or spare flop hangs on the leaf net of its clock's tree whose buffer stands nearest, among those that no
# clock gate feeds and that clock nothing but flops, so no SRAM clock buffer and no gated branch changes. Each leaf
# takes a few at most, so that its slew stays under the limit.
proc tree_leaves {net gated} {
  set leaves {}
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[sequential [$inst getMaster]] && ![string match ICG* $master]} {
      incr flops
      continue
    }
    incr others
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet] [expr {$gated || [string match ICG* $master]}]]
        }
      }
    }
  }
  if {$flops > 0 && $others == 0 && !$gated} {
    lappend leaves $net
  }
  return $leaves
}
set leaf_load [dict create]
set spare_load [dict create]
set leaf_sinks [dict create]
foreach port {clk ring_clk} {
  set eligible($port) [tree_leaves [[$block findBTerm $port] getNet] 0]
  foreach net $eligible($port) {
    set places {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend places [inst_center [$iterm getInst]]
      }
    }
    dict set leaf_sinks [$net getName] $places
    dict set leaf_load [$net getName] 0
    dict set spare_load [$net getName] 0
  }
  puts "eco2: [llength $eligible($port)] ungated flop leaves of $port"
}

# The wire that a flop adds to a leaf runs from the leaf's nearest sink, so that distance chooses the leaf, and a
# new flop farther than eco_leaf_reach from it moves beside that sink. In the first layouts, flops hung 90 um from
# their leaves' buffers took the slew to 63.7 ps at TT, over the 60 ps limit. Spare flops stay in their clusters.
# A moved flop is legalized at once. Where no site is free near the sink, the legalizer can put it far away (one
# went 188 um and added 17 ps to its leaf's 30 sinks), so a flop that lands beyond eco_leaf_reach of its leaf's
# sinks leaves that leaf and hangs on the nearest leaf to where it stands, without moving again.
set hung {}
set moved_flops {}
proc nearest_leaf {inst clock new} {
  global eligible leaf_sinks leaf_load spare_load
  lassign [inst_center $inst] x y
  set best ""
  set best_distance inf
  set best_place {}
  foreach net $eligible($clock) {
    set name [$net getName]
    set load [expr {$new ? [dict get $leaf_load $name] : [dict get $spare_load $name]}]
    set budget [expr {$new ? [dict get $::eco_leaf_new_sinks $clock] : $::eco_leaf_spare_sinks}]
    if {$load >= $budget || [llength [dict get $leaf_sinks $name]] >= $::eco_leaf_largest} {
      continue
    }
    foreach place [dict get $leaf_sinks $name] {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_place $place
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no leaf of $clock left for [$inst getName]"
  }
  return [list $best $best_distance $best_place]
}

proc hang_flops {entries {move 0}} {
  global leaf_sinks hung dbu eco_leaf_reach moved_flops
  # New and spare flops count against separate budgets of a leaf, so the spares find leaves near their clusters.
  upvar #0 [expr {$move ? "leaf_load" : "spare_load"}] load
  foreach entry $entries {
    lassign $entry inst clock
    if {$clock ni {clk ring_clk}} {
      eco_fail "flop [$inst getName] is clocked by $clock, not a clock port"
    }
    lassign [nearest_leaf $inst $clock $move] best best_distance best_place
    if {$move && $best_distance > $eco_leaf_reach * $dbu} {
      lassign [outside_keepout {*}$best_place] px py
      $inst setLocation [expr {round($px)}] [expr {round($py)}]
      $inst setPlacementStatus PLACED
      place_alone [list $inst]
      lappend moved_flops $inst
      lassign [inst_center $inst] x y
      set best_distance inf
      foreach place [dict get $leaf_sinks [$best getName]] {
        set best_distance [expr {min($best_distance, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
      }
      if {$best_distance > $eco_leaf_reach * $dbu} {
        set landed [format "%.1f um" [expr {$best_distance / double($dbu)}]]
        lassign [nearest_leaf $inst $clock $move] best best_distance best_place
        puts [format "eco2: %s landed %s from the sinks of its leaf, hangs on %s at %.1f um" [$inst getName] \
          $landed [$best getName] [expr {$best_distance / double($dbu)}]]
      }
    }
    connect [$inst findITerm CLK] $best
    dict incr load [$best getName]
    dict lappend leaf_sinks [$best getName] [inst_center $inst]
    lappend hung [list [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

# Scan
# A chain is walked from its scan_in port through the scan inputs and any repeaters between them.
proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc chain_members {chain} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne ""} {
    # The next scan input that the net reaches through the repeaters that repair may have put on a hop
    set pending [list $net]
    set net ""
    set next {}
    while {$pending ne {}} {
      set pending [lassign $pending hop]
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] > 1} {
      eco_fail "chain $chain branches to [llength $next] scan inputs"
    }
    if {$next ne {}} {
      lappend members [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    }
  }
  return $members
}
set lengths {}
for {set chain 0} {$chain <= $scan_ring_chain} {incr chain} {
  set members($chain) [chain_members $chain]
  lappend lengths [llength $members($chain)]
}
puts "eco2: chains before [join $lengths { }]"

proc scan_enable_near {inst} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance inf
  foreach chain [array names ::members] {
    foreach member $::members($chain) {
      lassign [inst_center $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
  }
  return [[$best findITerm SE] getNet]
}

set core_chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend core_chains $chain
}
# A scan flop takes its place in a shortest chain, so the core chains still differ by one flop at most. It hangs on
# the nearest ungated flop leaf with room, and goes ahead of the member that costs its two hops least in hold: the
# member's clock arriving after the leaf's, and the leaf's after the clock of the member's old predecessor, each
# adds to the hold that the hop must make up, and a micron of distance counts 0.05 ps. Arrivals are the start's, on
# its own parasitics. A member right after a synchronizer's first stage is passed over, so no chain splits one.
proc insert_before {inst chain index member} {
  set scan_input [$member findITerm SI]
  set before [$scan_input getNet]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
  }
  connect $scan_input [$output getNet]
  connect [$inst findITerm SI] $before
  connect [$inst findITerm SE] [scan_enable_near $inst]
  set ::members($chain) [linsert $::members($chain) $index $inst]
}

proc clock_arrival {inst} {
  if {![info exists ::arrival([$inst getId])]} {
    set ::arrival([$inst getId]) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return $::arrival([$inst getId])
}

proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![info exists ::new_flop([$inst getId])]} {
      set sum [expr {$sum + [clock_arrival $inst]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc hang_and_stitch {entries label} {
  global hung dbu
  set costs {}
  foreach entry $entries {
    lassign $entry inst clock
    set ::new_flop([$inst getId]) 1
    hang_flops [list $entry] [expr {$label eq "new"}]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf_time [leaf_arrival [[$inst findITerm CLK] getNet]]
    set chains [expr {$clock eq "ring_clk" ? [list $::scan_ring_chain] : $::core_chains}]
    set least [tcl::mathfunc::min {*}[lmap chain $chains {llength $::members($chain)}]]
    lassign [inst_center $inst] x y
    set best ""
    set best_cost inf
    foreach chain $chains {
      if {[llength $::members($chain)] != $least} {
        continue
      }
      set previous ""
      set index 0
      foreach member $::members($chain) {
        if {$previous eq "" || ![string match $::sync_first_stage_pattern [string map {\\ {}} [$previous getName]]]} {
          lassign [inst_center $member] mx my
          set cost [expr {max(0.0, [clock_arrival $member] - $leaf_time) \
            + ($previous eq "" ? 0.0 : max(0.0, $leaf_time - [clock_arrival $previous])) \
            + 0.05 * (abs($mx - $x) + abs($my - $y)) / double($dbu)}]
          if {$cost < $best_cost} {
            set best [list $chain $index $member]
            set best_cost $cost
          }
        }
        set previous $member
        incr index
      }
    }
    lassign $best chain index member
    insert_before $inst $chain $index $member
    set ::arrival([$inst getId]) $leaf_time
    lappend costs $best_cost
  }
  set lengths {}
  for {set chain 0} {$chain <= $::scan_ring_chain} {incr chain} {
    lappend lengths [llength [chain_members $chain]]
  }
  set worst [expr {$costs eq {} ? 0.0 : [tcl::mathfunc::max {*}$costs]}]
  puts [format "eco2: %d %s flops stitched, largest hop cost %.1f ps; chains %s" [llength $costs] $label $worst \
    [join $lengths { }]]
}

hang_and_stitch $new_flops new
puts "eco2: [llength $moved_flops] new flops moved beside their leaves' sinks"

# The level's synthesized netlist: the patch with its clocks and scan hops, before any spare takes part
write_verilog -remove_cells $fill_cells $out/patch.v

# Spare clusters
# Clusters stand evenly up every tile channel, at each quarter of the west and east strips' heights, and at each
# quarter of the north and south strips' widths, so that no logic lies far from one.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile_(\d+)\.} [$inst getName] -> tile]} {
    set box [$inst getBBox]
    dict lappend columns $tile [list [$box xMin] [$box xMax]]
  }
}
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set quarter_y [list [expr {$core_y0 + ($core_y1 - $core_y0) / 4}] [expr {$core_y0 + 3 * ($core_y1 - $core_y0) / 4}]]
set centers {}
set tiles [lsort -integer [dict keys $columns]]
foreach tile $tiles {
  set spans [dict get $columns $tile]
  set west_x1 [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 1}]]
  set east_x0 [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 0}]]
  for {set row 0} {$row < $spare_channel_clusters} {incr row} {
    set y [expr {$core_y0 + (2 * $row + 1) * ($core_y1 - $core_y0) / (2 * $spare_channel_clusters)}]
    lappend centers [list "channel $tile" [expr {($west_x1 + $east_x0) / 2}] $y]
  }
}
set first_x0 [tcl::mathfunc::min {*}[lmap span [dict get $columns [lindex $tiles 0]] {lindex $span 0}]]
set last_x1 [tcl::mathfunc::max {*}[lmap span [dict get $columns [lindex $tiles end]] {lindex $span 1}]]
foreach y $quarter_y {
  lappend centers [list "west strip" [expr {($core_x0 + $first_x0) / 2}] $y]
  lappend centers [list "east strip" [expr {($last_x1 + $core_x1) / 2}] $y]
}
set keepout_width [expr {[$keepout_box xMax] - [$keepout_box xMin]}]
foreach share {0.25 0.75} {
  set x [expr {round([$keepout_box xMin] + $share * $keepout_width)}]
  lappend centers [list "north strip" $x [expr {([$keepout_box yMax] + $core_y1) / 2}]]
  lappend centers [list "south strip" $x [expr {($core_y0 + [$keepout_box yMin]) / 2}]]
}


set spares {}
set spare_flops {}
set cluster 0
foreach center $centers {
  lassign $center region x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set ties {}
  for {set tie 0} {$tie < $spare_ties} {incr tie} {
    set inst [odb::dbInst_create $block [find_master $spare_tie_cell] "spare_${cluster}_tie_$tie"]
    set net [odb::dbNet_create $block "spare_${cluster}_tie_net_$tie"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    touch $net
    lappend ties $net
    lappend spares [list $inst $region]
  }
  set tied 0
  set index 0
  foreach {master count} $spare_cluster_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [find_master $master] "spare_${cluster}_$index"]
      incr index
      lappend spares [list $inst $region]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        connect $iterm [lindex $ties [expr {$tied % [llength $ties]}]]
        incr tied
      }
      if {[sequential [$inst getMaster]]} {
        lappend spare_flops [list $inst clk]
      }
    }
  }
  foreach entry [lrange $spares end-[expr {$index + $spare_ties - 1}] end] {
    [lindex $entry 0] setLocation $x $y
    [lindex $entry 0] setPlacementStatus PLACED
  }
  puts [format "eco2: spare cluster %d in the %s at (%.1f, %.1f) um, %d cells and %d tie cells" $cluster $region \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $index $spare_ties]
  incr cluster
}
place_alone [lmap entry $spares {lindex $entry 0}]
hang_and_stitch $spare_flops spare

set report [open $reports/eco2_clock_leaves.txt w]
foreach entry $hung {
  puts $report [format "%s %s %.1f" {*}$entry]
}
close $report
puts "eco2: [llength $hung] flops hung on [llength [lsort -unique [lmap entry $hung {lindex $entry 1}]]] leaves"

# Route the changed nets
foreach net [dict values $touched] {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco2_congestion.rpt
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
global_connect

# Spares, for the view and the picture
set report [open $reports/eco2_spares.txt w]
foreach entry $spares {
  lassign $entry inst region
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [string map {{ } _} $region]]
}
close $report
set report [open $reports/eco2_new_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
close $report

write_db $out/route.odb
write_def $out/route.def
write_verilog -remove_cells $fill_cells $out/route.v
