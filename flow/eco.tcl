source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PNR_DIR)/route.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
define_process_corner -ext_model_index 0 X
set reports $::env(PNR_DIR)/reports
set block [ord::get_db_block]

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::reports/$name.spef
  read_spef $::reports/$name.spef
}

proc route_changes {round} {
  global_route -end_incremental -congestion_report_file $::reports/eco_congestion_$round.rpt
  detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1]
}

proc free_test_controls {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::test_control_ports]
  }
  set_mode func
}

# Port buffers
# Setup repair can hang a gate straight on an input port beside the port's buffer. Such loads get a buffer of
# their own, and so does an output port whose driver is not a buffer.
proc buffer_ports_again {} {
  set buffers 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::test_control_ports} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$loads eq {}} {
        continue
      }
      insert_buffer -buffer_cell $::port_buffer -load_pins $loads -buffer_name port_buffer_$buffers \
        -net_name port_net_$buffers
    } else {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$buffers \
        -net_name port_net_$buffers
    }
    puts "eco: buffer on port [$bterm getName]"
    incr buffers
  }
  return $buffers
}

# SRAM clocks on the routed wires
# The SRAM clock buffers were sized and placed on placement estimates, and routing moves each lead by up to
# 15 ps. On the extracted wires each buffer is sized again for the lead nearest sram_clock_lead. Its wires stay.
source [file join [file dirname [info script]] tile_clocks.tcl]
proc size_sram_clocks {} {
  set buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set buffers [[$iterm getInst] getName] $inst
      }
    }
  }
  dict for {name buffer} $buffers {
    $buffer setDoNotTouch 0
  }
  set leads [dict create]
  foreach size $::sram_clock_buffer_sizes {
    set master [[ord::get_db] findMaster $size]
    dict for {name buffer} $buffers {
      $buffer swapMaster $master
    }
    set means [tile_means]
    dict for {name buffer} $buffers {
      set lead [expr {[dict get $means [tile_of $name]] - [arrival $name/clk]}]
      dict lappend leads $name [list [expr {abs($lead - $::sram_clock_lead)}] $master $lead]
    }
  }
  # A size that leaves the lead short of the window is taken only when none reaches it, because the lead is
  # what covers the SRAM's input hold.
  dict for {name buffer} $buffers {
    set ranked [lsort -real -index 0 [dict get $leads $name]]
    set enough {}
    foreach candidate $ranked {
      if {[lindex $candidate 2] >= $::sram_clock_lead - $::sram_lead_window} {
        lappend enough $candidate
      }
    }
    if {$enough ne {}} {
      set ranked $enough
    }
    lassign [lindex $ranked 0] miss master lead
    $buffer swapMaster $master
    puts [format "eco: %s lead %.1f ps with %s" $name $lead [$master getName]]
  }

  # An SRAM still outside the window takes another net of its branch, chosen by the delay from the present net's
  # driver to the SRAM, which the extracted wires now give.
  set taps [tree_taps [[[ord::get_db_block] findBTerm clk] getNet]]
  set means [tile_means]
  set reach [expr {$::sram_tap_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {name buffer} $buffers {
    set target [expr {[dict get $means [tile_of $name]] - $::sram_clock_lead}]
    if {abs([arrival $name/clk] - $target) <= $::sram_lead_window} {
      continue
    }
    set present [lsearch -exact -inline -index 0 $taps [[$buffer findITerm A] getNet]]
    set delay [expr {[arrival $name/clk] - [arrival [lindex $present 1]]}]
    lassign [$buffer getLocation] x y
    set choice $present
    set error [expr {abs([arrival $name/clk] - $target)}]
    foreach tap $taps {
      if {abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y) > $reach} {
        continue
      }
      set miss [expr {abs([arrival [lindex $tap 1]] + $delay - $target)}]
      if {$miss < $error} {
        set error $miss
        set choice $tap
      }
    }
    if {$choice ne $present} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $choice 0]
      puts [format "eco: %s hung on %s, lead about %.1f ps" $name [lindex $choice 1] \
        [expr {[dict get $means [tile_of $name]] - [arrival [lindex $choice 1]] - $delay}]]
    }
  }
  dict for {name buffer} $buffers {
    $buffer setDoNotTouch 1
  }
}

# Slow wires
# A routed net that detours around the crowded south ends of tiles 2 and 3 can keep a slow edge however large its
# driver, and repair does not cut a routed net for length. Each input pin still over its slew limit after a round
# gets a buffer halfway along the straight line from the net's driver.
set split_buffer BUFx4_ASAP7_75t_L
proc split_slow_wires {round} {
  report_check_types -max_slew -violators > $::reports/eco_slew_$round.txt
  set stream [open $::reports/eco_slew_$round.txt]
  set lines [split [read $stream] "\n"]
  close $stream
  set done [dict create]
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] || [dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::split_buffer -load_pins $pin \
      -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name eco_split_${round}_$count -net_name eco_split_net_${round}_$count
    incr count
  }
  return $count
}

# Rounds of repair on the routed wires
# scan_en and test_mode are held by case analysis in both modes, so no repair so far has looked at their nets,
# and the far SE pins saw edges of up to 470 ps at the slow corner. Their case analysis is lifted while limits are
# counted and repaired, and the constraints are read again after. New nets have no parasitics until they are
# routed, so the repair keeps a margin under the slew limit, and each round extracts again and repairs what
# rerouting broke.
for {set round 0} {$round <= $eco_rounds} {incr round} {
  extract eco_round_$round
  free_test_controls
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$round == 0} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_routed.txt
  }
  read_constraints
  set setup [sta::worst_slack -max]
  puts [format "eco: round %d starts with %d slew and load misses, setup %.2f" $round $misses $setup]
  if {$misses == 0 && $setup >= 0.0 && $round > 0} {
    break
  }
  free_test_controls
  global_route -start_incremental
  if {$round == 0} {
    size_sram_clocks
  }
  if {$round > 0} {
    puts "eco: [split_slow_wires $round] slow wires split"
  }
  repair_design -slew_margin $eco_slew_margin
  if {$round == 0} {
    puts "eco: [buffer_ports_again] port buffers added"
  }

  # Setup and hold repair only where they miss
  # A blanket hold repair here pads some 2,000 endpoints that already meet hold, so each repair runs only on a
  # miss. New nets have no parasitics yet, which is the optimistic side for setup and the pessimistic one for hold.
  read_constraints
  if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup -skip_pin_swap
  }
  if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin 0.0
  }
  detailed_placement
  route_changes $round
}
check_antennas -report_file $reports/eco_antennas.txt

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

# Routed timing and limits after the change, with the test controls free
extract eco
free_test_controls
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
puts "eco: done, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
