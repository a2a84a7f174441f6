source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db $::env(PNR_DIR)/place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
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
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own. They are taken off clk here and hung on
# their tile's branch once the register tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "cts: SRAM [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend srams $inst
  }
}

# Register trees
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
if {[info exists clock_tree_skew_limit]} {
  build_clock_tree_within $clock_tree_skew_limit -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}$clock_tree_options
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] tile_clocks.tcl]

# SRAM clocks
# Each SRAM gets a buffer of its own at its clock pin, fed from the net of its tile's branch whose arrival, with
# the buffer and the wire to it, comes nearest sram_clock_lead ahead of the tile's mean. The delay from a net's
# driver to the SRAM is taken as the buffer's own delay plus a wire term in the square of the distance. Both are
# guessed first, then fitted to what each round measured, and the net is chosen again. The round that came nearest
# is kept for each SRAM.
proc distance {tap x y} {
  return [expr {(abs([lindex $tap 2] - $x) + abs([lindex $tap 3] - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set taps [tree_taps $clock_net]
set srams_by_name [dict create]
foreach sram $srams {
  dict set srams_by_name [$sram getName] $sram
}
set sram_buffer [dict create]
set own_delay [dict create]
set wire_delay $sram_wire_delay
set best [dict create]
foreach sram $srams {
  set index [dict size $sram_buffer]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  hold_net_layers sram_clock_$index $sram_clock_layers
  lassign [[$sram findITerm clk] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffer [$sram getName] $buffer
  dict set own_delay [$sram getName] $sram_buffer_delay
}

proc hang {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] eq $net} {
    return
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# The two halves of a bank hang their buffers on one tree net, chosen for the worse of them. A full-width macro is
# a group of one.
set sram_groups [dict create]
foreach sram $srams {
  dict lappend sram_groups [regsub {\.half_\d+$} [$sram getName] {}] [$sram getName]
}

set means [tile_means]
for {set round 0} {$round <= $sram_tap_rounds} {incr round} {
  dict for {group names} $sram_groups {
    set choice ""
    set error 1e9
    foreach tap $taps {
      set miss ""
      foreach name $names {
        set target [expr {[dict get $means [tile_of $name]] - $sram_clock_lead}]
        lassign [[[dict get $srams_by_name $name] findITerm clk] getAvgXY] found pin_x pin_y
        set length [distance $tap $pin_x $pin_y]
        if {$length > $sram_tap_reach} {
          set miss ""
          break
        }
        set predicted [expr {[arrival [lindex $tap 1]] + [dict get $own_delay $name] + $wire_delay * $length * $length}]
        set this_miss [expr {abs($predicted - $target) + $sram_tap_length_cost * $length}]
        if {$miss eq "" || $this_miss > $miss} {
          set miss $this_miss
        }
      }
      if {$miss ne "" && $miss < $error} {
        set error $miss
        set choice $tap
      }
    }
    if {$choice eq ""} {
      error "cts: no tree net within $sram_tap_reach um of SRAM $group"
    }
    if {$round == $sram_tap_rounds} {
      set choice [lindex [dict get $best $group] 1]
    }
    foreach name $names {
      hang [dict get $sram_buffer $name] [lindex $choice 0]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set means [tile_means]

  # Fit of the delay from the tap's driver to the SRAM, over all SRAMs: delay = own + wire * length^2
  set samples {}
  foreach sram $srams {
    set name [$sram getName]
    set tap_net [[[dict get $sram_buffer $name] findITerm A] getNet]
    set tap [lsearch -exact -inline -index 0 $taps $tap_net]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set length [distance $tap $pin_x $pin_y]
    set measured [expr {[arrival $name/clk] - [arrival [lindex $tap 1]]}]
    lappend samples [list $name [expr {$length * $length}] $measured]
    dict set round_tap $name $tap
  }
  dict for {group names} $sram_groups {
    set miss ""
    foreach name $names {
      set lead [expr {[dict get $means [tile_of $name]] - [arrival $name/clk]}]
      if {$miss eq "" || abs($lead - $sram_clock_lead) > $miss} {
        set miss [expr {abs($lead - $sram_clock_lead)}]
      }
    }
    if {![dict exists $best $group] || $miss < [lindex [dict get $best $group] 0]} {
      dict set best $group [list $miss [dict get $round_tap [lindex $names 0]]]
    }
  }
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample name x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$spread > 1e-9} {
    set wire_delay [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
  }
  foreach sample $samples {
    lassign $sample name x y
    dict set own_delay $name [expr {$y - $wire_delay * $x}]
  }
  puts [format "cts: SRAM tap round %d, wire term %.5f ps/um2" $round $wire_delay]
}

# Size of each SRAM's buffer
# The nets of the branch lie about 25 ps apart, so the buffer's size then trims each lead to the nearest of what
# the sizes give.
set leads [dict create]
foreach size $sram_clock_buffer_sizes {
  set master [[ord::get_db] findMaster $size]
  dict for {name buffer} $sram_buffer {
    $buffer swapMaster $master
  }
  estimate_parasitics -placement
  set means [tile_means]
  dict for {name buffer} $sram_buffer {
    dict lappend leads $name [list [expr {abs([dict get $means [tile_of $name]] - [arrival $name/clk] - $sram_clock_lead)}] $master]
  }
}
dict for {name buffer} $sram_buffer {
  $buffer swapMaster [lindex [lsort -real -index 0 [dict get $leads $name]] 0 1]
}
detailed_placement
estimate_parasitics -placement
set means [tile_means]

# Trim by place
# An SRAM that still leads by more moves its buffer from the pin toward the tap's driver, so that the buffer
# drives a longer wire into the pin's 25 fF. The place is halved in sram_trim_steps steps, and the best is kept.
set trim [dict create]
dict for {name buffer} $sram_buffer {
  set lead [expr {[dict get $means [tile_of $name]] - [arrival $name/clk]}]
  if {$lead > $sram_clock_lead + 1.0} {
    lassign [[[dict get $srams_by_name $name] findITerm clk] getAvgXY] found pin_x pin_y
    set tap [lsearch -exact -inline -index 0 $taps [[$buffer findITerm A] getNet]]
    dict set trim $name [list 0.0 1.0 $pin_x $pin_y [lindex $tap 2] [lindex $tap 3] [expr {abs($lead - $sram_clock_lead)}] 0.0]
  }
}
for {set step 0} {$step < $sram_trim_steps && [dict size $trim] > 0} {incr step} {
  dict for {name state} $trim {
    lassign $state low high pin_x pin_y tap_x tap_y
    set share [expr {($low + $high) / 2.0}]
    [dict get $sram_buffer $name] setLocation [expr {round($pin_x + $share * ($tap_x - $pin_x))}] \
      [expr {round($pin_y + $share * ($tap_y - $pin_y))}]
  }
  detailed_placement
  estimate_parasitics -placement
  set means [tile_means]
  dict for {name state} $trim {
    lassign $state low high pin_x pin_y tap_x tap_y best_miss best_share
    set share [expr {($low + $high) / 2.0}]
    set lead [expr {[dict get $means [tile_of $name]] - [arrival $name/clk]}]
    if {abs($lead - $sram_clock_lead) < $best_miss} {
      set best_miss [expr {abs($lead - $sram_clock_lead)}]
      set best_share $share
    }
    if {$lead > $sram_clock_lead} {
      set low $share
    } else {
      set high $share
    }
    dict set trim $name [list $low $high $pin_x $pin_y $tap_x $tap_y $best_miss $best_share]
  }
}
dict for {name state} $trim {
  lassign $state low high pin_x pin_y tap_x tap_y best_miss best_share
  [dict get $sram_buffer $name] setLocation [expr {round($pin_x + $best_share * ($tap_x - $pin_x))}] \
    [expr {round($pin_y + $best_share * ($tap_y - $pin_y))}]
}
detailed_placement
estimate_parasitics -placement
set means [tile_means]

# SRAM lead as built
foreach sram $srams {
  set name [$sram getName]
  set tile [tile_of $name]
  puts [format "cts: %s tile %s arrival %.1f ps, tile mean %.1f ps, lead %.1f ps" $name $tile \
    [arrival $name/clk] [dict get $means $tile] [expr {[dict get $means $tile] - [arrival $name/clk]}]]
}

# Leads at both corners
# A level that holds the leads at FF as well mends every SRAM outside either window here, on placement estimates,
# by the same choice of tree net and buffer size that the routed ECO makes on its extraction.
if {[info exists sram_fast_lead]} {
  source [file join [file dirname [info script]] sram_leads.tcl]
  report_sram_leads "built" cts
  for {set round 0} {$round < $sram_tap_rounds && [sram_lead_misses $cts_sram_lead_margin] > 0} {incr round} {
    set reach [expr {[info exists cts_sram_tap_reach] ? $cts_sram_tap_reach : $eco_sram_tap_reach}]
    puts "cts: [retap_srams $cts_sram_lead_margin $reach] SRAM clock buffers moved in round $round"
    detailed_placement
    estimate_parasitics -placement
  }
  report_sram_leads "both windows" cts
}
set_dont_touch [dict values $sram_buffer]

# Input port registers ahead of the mean
# This comes before the chains are stitched by clock branch, so that the moved registers are stitched on their
# new leaves and no scan hop joins two branches.
if {[info exists port_register_lead]} {
  source [file join [file dirname [info script]] port_clocks.tcl]
}

# Scan chains by clock branch
set scan_order clock_branch
source [file join [file dirname [info script]] scan_stitch.tcl]

# Constraints on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup and hold repair at both corners and in both modes
# Logic and pins stay as synthesized, for the equivalence check.
repair_timing -setup -skip_pin_swap
repair_hold -hold_margin $hold_margin
if {[info exists slvt_limit_pct]} {
  keep_slvt_budget $slvt_limit_pct
}
detailed_placement
check_placement

# Reports
set reports $::env(PNR_DIR)/reports
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt
report_clock_skew > $reports/cts_skew.txt
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} > $reports/cts_setup_[$scene name].txt
  report_checks -path_delay min -scenes $scene -group_path_count 10 > $reports/cts_hold_[$scene name].txt
}
report_tns > $reports/cts_summary.txt
report_wns >> $reports/cts_summary.txt
report_wns -min >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
