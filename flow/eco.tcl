source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] extraction.tcl]

read_db $::env(PNR_DIR)/route.odb
# A level that sets signoff_vias extracts with the via resistances that sign-off uses.
if {[info exists signoff_vias] && $signoff_vias} {
  set_via_resistances
}
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# Power of the workload
# A level that names a test of the ports has placement and repair price its power.
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
  price_workload_power $::env(POWER_TEST_VCD) $power_test_scope
}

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

# Rounds of repair on the routed wires
# scan_en and test_mode are held by case analysis in both modes, so no repair so far has looked at their nets,
# and the far SE pins saw edges of up to 470 ps at the slow corner. Their case analysis is lifted while limits are
# counted and repaired, and the constraints are read again after. New nets have no parasitics until they are
# routed, so the repair keeps a margin under the slew limit, and each round extracts again and repairs what
# rerouting broke.
# A speed grade's settings may ask for setup margin here. Releases 1.0 and 1.1 repair to zero.
if {![info exists eco_setup_target]} {
  set eco_setup_target 0.0
  set eco_setup_options {}
}
# A speed grade's settings may also hold the SRAM clock leads to their window here (flow/sram_leads.tcl).
# Misses that the last round could not mend stop no round.
if {[info exists eco_sram_lead_margin]} {
  source [file join [file dirname [info script]] sram_leads.tcl]
}
# A level that sets eco_sram_lead_retry gives misses that rerouting brought a retap of their own, even after a round
# whose retap moved nothing.
set lead_moves 1
set last_missing {}

# A level that sets eco_lock_start keeps every cell of the round's start in place: around each detailed placement
# the cells that still have their first size are locked, so only new and resized cells move. The repair places its
# buffers itself and can push a neighbour aside by a site or two (one start flop moved 0.108 um so), so such a cell
# goes back to its start place first, and the detailed placement then finds the new cell another site.
if {[info exists eco_lock_start] && $eco_lock_start} {
  set start_masters [dict create]
  set start_places [dict create]
  foreach inst [$block getInsts] {
    dict set start_masters [$inst getId] [$inst getMaster]
    dict set start_places [$inst getId] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
proc place_changes {} {
  set locked {}
  if {[info exists ::start_masters]} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $::start_masters [$inst getId]] && [dict get $::start_masters [$inst getId]] eq [$inst getMaster]
          && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $::start_places [$inst getId]] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
          $inst setOrient $orient
          $inst setLocation $x $y
          incr restored
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "eco: $restored cells of the start moved by the repair and put back"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

for {set round 0} {$round <= $eco_rounds} {incr round} {
  extract eco_round_$round
  free_test_controls
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$round == 0} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_routed.txt
  }
  read_constraints
  set setup [sta::worst_slack -max]
  set lead_misses 0
  if {[info exists eco_sram_lead_margin]} {
    set lead_misses [sram_lead_misses $eco_sram_lead_margin]
    report_sram_leads "round $round"
    if {[info exists eco_sram_lead_retry] && $eco_sram_lead_retry} {
      set missing [sram_lead_missing $eco_sram_lead_margin]
      if {$lead_moves == 0 && $missing ne $last_missing} {
        set lead_moves 1
      }
      set last_missing $missing
    }
  }
  puts [format "eco: round %d starts with %d slew and load misses, setup %.2f" $round $misses $setup]
  # A level that repairs hold to a margin here also goes on while any end misses hold.
  set hold_met [expr {$eco_hold_margin <= 0.0 || [sta::worst_slack -min] >= 0.0}]
  if {$misses == 0 && $setup >= $eco_setup_target && $hold_met && ($lead_misses == 0 || $lead_moves == 0) && $round > 0} {
    break
  }
  free_test_controls
  global_route -start_incremental
  if {$lead_misses > 0} {
    set lead_moves [retap_srams $eco_sram_lead_margin $eco_sram_tap_reach]
    puts "eco: $lead_moves SRAM clock buffers hung on other tree nets or sized again"
  }
  repair_design -slew_margin $eco_slew_margin
  if {$round == 0} {
    puts "eco: [buffer_ports_again] port buffers added"
  }

  # Setup and hold repair only where they miss
  # A blanket hold repair here pads some 2,000 endpoints that already meet hold, so each repair runs only on a
  # miss. New nets have no parasitics yet, which is the optimistic side for setup and the pessimistic one for hold.
  read_constraints
  if {[sta::worst_slack -max] < $eco_setup_target} {
    repair_timing -setup -skip_pin_swap {*}$eco_setup_options
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    # A level that sets eco_hold_sram_nets_kept adds no hold cell on the nets into the SRAMs' data, address and
    # control pins: the start's own hold cells there stay as they are, and a miss is mended further up the cone.
    set kept {}
    if {[info exists eco_hold_sram_nets_kept] && $eco_hold_sram_nets_kept} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend kept [$net getName]
          }
        }
      }
      set kept [lsort -unique $kept]
      set_dont_touch [get_nets $kept]
    }
    repair_hold -hold_margin $eco_hold_margin
    if {$kept ne {}} {
      unset_dont_touch [get_nets $kept]
      puts "eco: round $round repaired hold with [llength $kept] SRAM input nets kept"
    }
  }
  if {[info exists slvt_limit_pct]} {
    keep_slvt_budget $slvt_limit_pct
  }
  place_changes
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
if {[info exists eco_sram_lead_margin]} {
  report_sram_leads final
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
