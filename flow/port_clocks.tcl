# Input port registers clocked ahead of the mean, on buffers of their own hung on the register tree (cts.tcl)

proc clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::sram_master || [string match ICG* $master]} {
      continue
    }
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Registers whose D pin a net reaches through at most depth cells of logic
proc port_captures {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[port_captures [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc group_spread {names mean} {
  set offsets [lmap name $names {expr {[arrival $name/CLK] - $mean}}]
  return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]
}

# Port registers
# Only registers on a leaf of the ungated tree move, and only those with setup slack to spare for the lead.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set taps [tree_taps $clock_net]
set tap_nets [dict create]
foreach tap $taps {
  dict set tap_nets [[lindex $tap 0] getName] $tap
}
set candidates [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach pattern $port_register_inputs {
    if {[string match $pattern $port]} {
      foreach inst [port_captures [$bterm getNet] $port_register_depth] {
        dict set candidates [$inst getName] $inst
      }
      break
    }
  }
}
set gated 0
set tight 0
set leaves [dict create]
dict for {name inst} $candidates {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || ![dict exists $tap_nets [$leaf getName]]} {
    incr gated
    continue
  }
  set slack [get_property [get_pins $name/D] slack_max]
  if {$slack eq "" || $slack < $port_register_lead + $port_register_setup_reserve} {
    incr tight
    continue
  }
  dict lappend leaves [$leaf getName] $inst
}
puts [format "cts: %d input port registers, %d behind clock gates, %d with under %.1f ps of setup slack, %d to move" \
  [dict size $candidates] $gated $tight [expr {$port_register_lead + $port_register_setup_reserve}] \
  [expr {[dict size $candidates] - $gated - $tight}]]

# Groups by leaf, halved by place down to port_register_group_size
set groups {}
dict for {leaf members} $leaves {
  set pending [list $members]
  while {$pending ne {}} {
    set pending [lassign $pending members]
    if {[llength $members] <= $port_register_group_size} {
      lappend groups [list $leaf $members]
      continue
    }
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $members]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
}

# Nets above each group's leaf, with the input pin of the tree buffer that leads down from each
# Higher nets are left out. Their wire to a group's buffer slowed the whole tree in trials.
set groups [lmap group $groups {
  set path {}
  set net [$block findNet [lindex $group 0]]
  while {[llength $path] < $port_tap_levels && [set driver [$net getFirstOutput]] ne "NULL"
         && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    lappend path [list $net [$inst getName]/A $x $y]
  }
  if {$path eq {}} {
    error "cts: leaf [lindex $group 0] hangs on no tree buffer"
  }
  concat $group [list $path]
}]

# Arrivals before
set mean_before [clock_mean]
set target [expr {$mean_before - $port_register_lead}]
set before {}
foreach group $groups {
  lappend before [group_spread [lmap inst [lindex $group 1] {$inst getName}] $mean_before]
}

# One buffer per group at the place of its registers
set port_buffers {}
set index 0
foreach group $groups {
  lassign $group leaf members
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clock_buffer_$index]
  set net [odb::dbNet_create $block port_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $group 2 0 0]
  lappend port_buffers $buffer
  incr index
}

# Tree net of each group
# A group's buffer hangs on one of the nets above its old leaf. Such a net's arrival is read at the input of the
# tree buffer that leads down toward the group, and the group's buffer adds its own delay, measured after every
# round, and a wire term in the square of the distance, as for the SRAM clocks. The round that brings a group's
# mean nearest the target is kept.
set own_delay [lrepeat [llength $groups] 0.0]
set best [lrepeat [llength $groups] {1e9 {}}]
for {set round 0} {1} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set mean [clock_mean]
  set target [expr {$mean - $port_register_lead}]
  set largest 0.0
  set index 0
  foreach group $groups buffer $port_buffers {
    set names [lmap inst [lindex $group 1] {$inst getName}]
    set group_mean [lindex [group_spread $names 0.0] 0]
    lset own_delay $index [expr {$group_mean - [arrival [$buffer getName]/A]}]
    set miss [expr {abs($group_mean - $target)}]
    if {$miss < [lindex $best $index 0]} {
      lset best $index [list $miss [[$buffer findITerm A] getNet]]
    }
    set largest [expr {max($largest, $miss)}]
    incr index
  }
  puts [format "cts: port register round %d, %d groups, target %.1f ps, largest miss %.1f ps" $round \
    [llength $groups] $target $largest]
  if {$round == $port_tap_rounds} {
    break
  }
  set index 0
  foreach group $groups buffer $port_buffers {
    lassign [$buffer getLocation] x y
    set choice ""
    set error 1e9
    foreach tap [lindex $group 2] {
      set length [distance $tap $x $y]
      set predicted [expr {[arrival [lindex $tap 1]] + [lindex $own_delay $index] + $sram_wire_delay * $length * $length}]
      set miss [expr {abs($predicted - $target)}]
      if {$miss < $error} {
        set error $miss
        set choice [lindex $tap 0]
      }
    }
    hang $buffer $choice
    incr index
  }
}
foreach buffer $port_buffers choice $best {
  hang $buffer [lindex $choice 1]
}

# Size of each group's buffer
set misses [lrepeat [llength $groups] {}]
foreach size $port_clock_buffer_sizes {
  set master [[ord::get_db] findMaster $size]
  foreach buffer $port_buffers {
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  set target [expr {[clock_mean] - $port_register_lead}]
  set index 0
  foreach group $groups {
    set group_mean [lindex [group_spread [lmap inst [lindex $group 1] {$inst getName}] 0.0] 0]
    lset misses $index [concat [lindex $misses $index] [list [list [expr {abs($group_mean - $target)}] $master]]]
    incr index
  }
}
set index 0
foreach buffer $port_buffers {
  $buffer swapMaster [lindex [lsort -real -index 0 [lindex $misses $index]] 0 1]
  incr index
}
detailed_placement
estimate_parasitics -placement

# Groups outside the window
# A group that goes back to its leaf unloads the net it hung on, which brings the other groups on that net earlier,
# and in trials that undid whole nets of groups one after the other. So a group too early first takes the next
# smaller buffer, then the net below, and only then goes back, as does a group too late or no earlier than before.
set limit [expr {$port_register_window - $port_register_margin}]
set returned 0
for {set pass 0} {1} {incr pass} {
  set mean [clock_mean]
  set back {}
  set changed 0
  set index 0
  foreach group $groups buffer $port_buffers spread $before {
    lassign [group_spread [lmap inst [lindex $group 1] {$inst getName}] $mean] group_mean early late
    set size [lsearch -exact $port_clock_buffer_sizes [[$buffer getMaster] getName]]
    set level [lsearch -index 0 [lindex $group 2] [[$buffer findITerm A] getNet]]
    if {$late > $limit || $group_mean >= [lindex $spread 0]} {
      lappend back $index
    } elseif {$early < -$limit} {
      if {$size > 0} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $port_clock_buffer_sizes [expr {$size - 1}]]]
      } elseif {$level > 0} {
        hang $buffer [lindex $group 2 [expr {$level - 1}] 0]
      } else {
        lappend back $index
      }
      incr changed
    }
    incr index
  }
  if {$back eq {} && $changed == 0} {
    break
  }
  foreach index [lsort -integer -decreasing $back] {
    set buffer [lindex $port_buffers $index]
    set net [[$buffer findITerm Y] getNet]
    lassign [lindex $groups $index] leaf members
    foreach inst $members {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect [$block findNet $leaf]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set groups [lreplace $groups $index $index]
    set port_buffers [lreplace $port_buffers $index $index]
    set before [lreplace $before $index $index]
    incr returned
  }
  estimate_parasitics -placement
  puts [format "cts: port register window pass %d, %d groups changed, %d back to their leaf" $pass $changed [llength $back]]
}
detailed_placement
estimate_parasitics -placement
set mean [clock_mean]
puts [format "cts: %d port register groups went back to their leaf" $returned]

# Port register arrivals as built
set moved 0
set all_before {}
set all_after {}
set index 0
foreach group $groups buffer $port_buffers spread $before {
  set members [lindex $group 1]
  set after [group_spread [lmap inst $members {$inst getName}] $mean]
  puts [format "cts: port clock group %s, %d registers, tap %s, %s: from the mean %+.1f (%+.1f to %+.1f) ps before, %+.1f (%+.1f to %+.1f) ps after" \
    [$buffer getName] [llength $members] [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] \
    {*}$spread {*}$after]
  foreach inst $members {
    set offset [expr {[arrival [$inst getName]/CLK] - $mean}]
    if {abs($offset) > $port_register_window} {
      error [format "cts: port register %s at %+.1f ps from the mean, outside %.1f ps" [$inst getName] $offset \
        $port_register_window]
    }
  }
  incr moved [llength $members]
  lappend all_before {*}[lrange $spread 1 2]
  lappend all_after {*}[lrange $after 1 2]
}
if {$moved > 0} {
  puts [format "cts: %d input port registers in %d groups, from the mean %+.1f to %+.1f ps before, %+.1f to %+.1f ps after (mean %.1f ps before, %.1f ps after)" \
    $moved [llength $groups] [tcl::mathfunc::min {*}$all_before] [tcl::mathfunc::max {*}$all_before] \
    [tcl::mathfunc::min {*}$all_after] [tcl::mathfunc::max {*}$all_after] $mean_before $mean]
}
set_dont_touch $port_buffers
