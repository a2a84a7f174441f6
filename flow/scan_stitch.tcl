# Scan chains, by location after the first global placement (place.tcl) and by clock branch once the tree stands
# (cts.tcl, which sets scan_order to clock_branch first)

if {![info exists scan_order]} {
  set scan_order location
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set clock_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![dict exists $clock_of $plain] || [llength [dict get $clock_of $plain]] != 1} {
    error "scan: flop $plain is not clocked by exactly one of clk and ring_clk"
  }
  dict set domain $name [expr {[dict get $clock_of $plain] eq "ring_clk" ? "ring" : "core"}]
}

# Synchronizer pairs
# A first stage is stitched right before the flop that its output feeds, so no chain ends on it and its output
# reaches nothing outside its own synchronizer.
set follower [dict create]
set followed [dict create]
dict for {name kind} $domain {
  if {![string match $sync_first_stage_pattern [string map {\\ {}} $name]]} {
    continue
  }
  set first [$block findInst $name]
  set second {}
  set pending [list [[$first findITerm QN] getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend second [$inst getName]
      }
    }
  }
  if {[llength $second] != 1 || ![dict exists $domain [lindex $second 0]]} {
    error "scan: synchronizer stage $name does not feed exactly one scan flop"
  }
  dict set follower $name [lindex $second 0]
  dict set followed [lindex $second 0] $name
}

proc unit_members {name} {
  set members [list $name]
  if {[dict exists $::follower $name]} {
    lappend members [dict get $::follower $name]
  }
  return $members
}

# Order along vertical stripes, up one stripe and down the next
proc order_by_location {} {
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set stripe [expr {round($::scan_stripe_width * [$block getDbUnitsPerMicron])}]
  foreach kind {core ring} {
    set units($kind) {}
  }
  dict for {name kind} $::domain {
    if {[dict exists $::followed $name]} {
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    set column [expr {($x - [$core_box xMin]) / $stripe}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend units($kind) [list $column $key [unit_members $name]]
  }
  set order [dict create]
  foreach kind {core ring} {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $units($kind)]]
    dict set order $kind [lmap unit $sorted {lindex $unit 2}]
  }
  return $order
}

# Order by clock branch
# The tree is walked from its root, and the flops of one leaf net stay together, so nearly every hop has its
# launch and capture behind the same leaf buffer. At each net the later branches come first (gated ones
# mostly), so a hop from one branch to the next runs from a later clock to an earlier one. Within a leaf the
# flops follow the nearest neighbour from where the chain stands.
proc subtree_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        lassign [subtree_arrival [$output getNet]] branch_sum branch_count
        set sum [expr {$sum + $branch_sum}]
        incr count $branch_count
        dict set ::branch_arrival [[$output getNet] getName] [list $branch_sum $branch_count]
      }
    }
  }
  return [list $sum $count]
}

proc nearest_first {names x y} {
  set block [ord::get_db_block]
  set places {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] px py
    lappend places [list $name $px $py]
  }
  set order {}
  while {$places ne {}} {
    set best 0
    set best_distance inf
    set index 0
    foreach place $places {
      set distance [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $places $best] name x y
    lappend order $name
    set places [lreplace $places $best $best]
  }
  return [list $order $x $y]
}

proc walk_branch {net x y} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {![dict exists $::followed [$inst getName]]} {
        lappend flops [$inst getName]
      }
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [dict exists $::branch_arrival [[$output getNet] getName]]} {
          lassign [dict get $::branch_arrival [[$output getNet] getName]] sum count
          if {$count > 0} {
            lappend branches [list [expr {$sum / $count}] [$output getNet]]
          }
        }
      }
    }
  }
  set order {}
  if {$flops ne {}} {
    lassign [nearest_first $flops $x $y] order x y
  }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign [walk_branch [lindex $branch 1] $x $y] branch_order x y
    lappend order {*}$branch_order
  }
  return [list $order $x $y]
}

proc order_by_clock_branch {} {
  set block [ord::get_db_block]
  set order [dict create]
  foreach {kind port} {core clk ring ring_clk} {
    set ::branch_arrival [dict create]
    set root [[$block findBTerm $port] getNet]
    subtree_arrival $root
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]
    set flops [lindex [walk_branch $root $x $y] 0]
    set units {}
    foreach name $flops {
      if {[dict get $::domain $name] ne $kind} {
        error "scan: flop $name hangs on the tree of $port but is clocked otherwise"
      }
      lappend units [unit_members $name]
    }
    dict set order $kind $units
  }
  return $order
}

if {$scan_order eq "location"} {
  set order [order_by_location]
} elseif {$scan_order eq "clock_branch"} {
  set order [order_by_clock_branch]
} else {
  error "scan: no order $scan_order"
}
set placed 0
foreach kind {core ring} {
  foreach unit [dict get $order $kind] {
    incr placed [llength $unit]
  }
}
if {$placed != [dict size $domain]} {
  error "scan: $placed of [dict size $domain] scan flops ordered"
}

# Chains 0 to 14 share the core flops evenly, chain 15 holds the ring flops.
set core_count [expr {[dict size $domain] - [llength [lsearch -all [dict values $domain] ring]]}]
set chains [dict create]
set chain 0
set filled 0
foreach unit [dict get $order core] {
  if {$filled >= ($chain + 1) * double($core_count) / $scan_core_chains && $chain < $scan_core_chains - 1} {
    incr chain
  }
  foreach name $unit {
    dict lappend chains $chain $name
    incr filled
  }
}
foreach unit [dict get $order ring] {
  foreach name $unit {
    dict lappend chains $scan_ring_chain $name
  }
}

# Stitch
# The chain ends on a buffer to its scan_out port, in place of the tie cell that the netlist has there. A second
# stitch keeps that buffer and moves its input.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_box [$block getCoreArea]
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port for chain $chain"
  }
  set previous [$scan_in getNet]
  foreach name $members {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    set location [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$location xMin] [expr {max([$location yMin], [$core_box yMin])}]
    $buffer setPlacementStatus PLACED
  } else {
    # Repair may have hung functional loads on the buffer's output, beside the buffers that it put on the way to
    # the port. Those loads return to the buffer's input, the old chain end's output, which carries the same value,
    # before the buffer moves to the new chain end.
    set to_port {}
    set net [$scan_out getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [set inst [$driver getInst]] ne $buffer} {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        error "scan: chain $chain reaches its port through [$inst getName], which is no buffer"
      }
      lappend to_port $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
      error "scan: scan_out_buffer_$chain does not drive scan_out\[$chain\]"
    }
    set old_end [[$buffer findITerm A] getNet]
    set returned 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer && [$iterm getInst] ni $to_port} {
        $iterm disconnect
        $iterm connect $old_end
        incr returned
      }
    }
    if {$returned > 0} {
      puts "scan: chain $chain's output buffer had $returned functional loads, returned to [$old_end getName]"
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $previous
  puts "scan: chain $chain has [llength $members] flops"
}

# Buffers that the first stitch's repairs put on scan wires and that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
    incr removed
    set found 1
  }
}
if {$removed > 0} {
  puts "scan: $removed buffers left without loads by the new order removed"
}
global_connect

# scan_en tree
# scan_en is a constant in both modes, so no timing repair looks at it, and the fanout buffers of placement and
# repair reached the SE pins through up to 19 levels. The tree is therefore built here, before any repair. The SE
# pins are halved by location across the longer side until a group holds at most scan_enable_leaf_pins. A buffer
# drives every half down to scan_enable_leaf_levels above the leaves, so no wire spans more than half of its
# group, and below that one buffer drives the groups of that many halvings.
proc enable_buffer {level loads} {
  set block [ord::get_db_block]
  set size [lindex $::scan_enable_buffers [expr {min($level, [llength $::scan_enable_buffers] - 1)}]]
  set index [incr ::enable_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] scan_enable_buffer_$index]
  set net [odb::dbNet_create $block scan_enable_$index]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  lappend ::enable_buffers $buffer
  return [$buffer findITerm A]
}

proc enable_group {pins depth leaves} {
  if {$depth == $leaves} {
    return [list [enable_buffer 0 $pins]]
  }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [[$pin getInst] getLocation] $axis] $pin}]]
  set half [expr {[llength $sorted] / 2}]
  set loads {}
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    lappend loads {*}[enable_group [lmap item $part {lindex $item 1}] [expr {$depth + 1}] $leaves]
  }
  set height [expr {$leaves - $depth}]
  if {$height == $::scan_enable_leaf_levels} {
    return [list [enable_buffer 1 $loads]]
  }
  if {$height > $::scan_enable_leaf_levels} {
    return [list [enable_buffer [expr {$height - $::scan_enable_leaf_levels + 1}] $loads]]
  }
  return $loads
}

# The buffers and inverter pairs that global placement put on scan_en for its fanout are taken out first.
if {$scan_order eq "location"} {
  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_pins {}
  set pending [list $enable_net 0]
  while {$pending ne {}} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]
        $iterm disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
      } elseif {$inverted} {
        error "scan: [$inst getName] ([[$inst getMaster] getName]) takes scan_en inverted"
      } else {
        lappend enable_pins $iterm
      }
    }
    if {$net ne $enable_net} {
      odb::dbNet_destroy $net
    }
  }
  set leaves [expr {int(ceil(log(double([llength $enable_pins]) / $scan_enable_leaf_pins) / log(2)))}]
  set leaves [expr {max($leaves, $scan_enable_leaf_levels)}]
  set enable_buffer_count 0
  set enable_buffers {}
  [enable_group $enable_pins 0 $leaves] connect $enable_net
  foreach buffer $enable_buffers {
    $buffer setDoNotTouch 1
  }
  puts "scan: scan_en drives [llength $enable_pins] pins through $enable_buffer_count buffers in\
    [expr {$leaves - $scan_enable_leaf_levels + 2}] levels"
  global_connect
}
