# SRAM clock leads on the routed wires
# The clock tree stage hangs each SRAM's clock buffer on the tree net that its placement estimate puts nearest
# sram_clock_lead ahead of the tile's mean. On the extracted wires of the grade's layouts a lead moved by up to
# 13 ps from that estimate, out of the window. eco.tcl sources this file where a grade's settings set
# eco_sram_lead_margin: each round then measures every lead on its own extraction, and an SRAM whose lead lies
# more than the window less that margin from sram_clock_lead moves its buffer's input to the tree net that then
# gives the nearest lead, by retap_srams below. The round's incremental routing wires it, and the next round
# measures again.

source [file join [file dirname [info script]] tile_clocks.tcl]

# {name {buffer lead}} for every SRAM, from the current parasitics
proc sram_leads {} {
  set means [tile_means]
  set leads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set net [[$inst findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sram_clock_buffer_* [[$driver getInst] getName]]} {
      error "sram_leads: SRAM $name is not clocked through its own buffer"
    }
    dict set leads $name [list [$driver getInst] [expr {[dict get $means [tile_of $name]] - [arrival $name/clk]}]]
  }
  return $leads
}

proc report_sram_leads {label} {
  dict for {name state} [sram_leads] {
    lassign $state buffer lead
    puts [format "eco: %s, SRAM %s lead %.1f ps, buffer %s on %s" $label $name $lead [$buffer getName] \
      [[[$buffer findITerm A] getNet] getName]]
  }
}

# How many SRAMs miss by more than the window less the margin
proc sram_lead_misses {margin} {
  set misses 0
  dict for {name state} [sram_leads] {
    if {abs([lindex $state 1] - $::sram_clock_lead) > $::sram_lead_window - $margin} {
      incr misses
    }
  }
  return $misses
}

# Nearest input pin of a net to a place, other than the SRAM buffers': {distance pin}, or empty
proc nearest_sink {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sram_clock_buffer_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $best
}

# Moves the input of each SRAM buffer whose lead misses by more than the window less the margin, or sizes the buffer
# again; returns how many buffers changed. The delay from the buffer's input to the SRAM's pin is measured for each
# size of sram_clock_buffer_sizes on the buffer's present wires. The arrival at the buffer's input on another net is
# taken as that at the net's nearest pin to the buffer, plus a wire term for the distance, so only nets that pass
# within reach of the buffer count, and a longer new wire costs sram_tap_length_cost a um.
proc retap_srams {margin reach} {
  set block [ord::get_db_block]
  set taps [tree_taps [[$block findBTerm clk] getNet]]
  set means [tile_means]
  set limit [expr {$::sram_lead_window - $margin}]
  set moved 0
  dict for {name state} [sram_leads] {
    lassign $state buffer lead
    if {abs($lead - $::sram_clock_lead) <= $limit} {
      continue
    }
    set current [[$buffer findITerm A] getNet]
    set master [$buffer getMaster]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set target [expr {[dict get $means [tile_of $name]] - $::sram_clock_lead}]
    set through [dict create]
    $buffer setDoNotTouch 0
    foreach size $::sram_clock_buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      dict set through $size [expr {[arrival $name/clk] - [arrival [$buffer getName]/A]}]
    }
    $buffer swapMaster $master
    set sources [list [list $current [arrival [$buffer getName]/A] 0.0 [$buffer getName]/A]]
    foreach tap $taps {
      set net [lindex $tap 0]
      if {$net eq $current} {
        continue
      }
      set sink [nearest_sink $net $x $y]
      if {$sink ne "" && [lindex $sink 0] <= $reach} {
        lassign $sink distance pin
        lappend sources [list $net [expr {[arrival $pin] + $::sram_wire_delay * $distance * $distance}] $distance $pin]
      }
    }
    set choice ""
    set error [expr {abs([arrival $name/clk] - $target) - 1.0}]
    foreach source $sources {
      lassign $source net at distance pin
      dict for {size delay} $through {
        set miss [expr {abs($at + $delay - $target) + $::sram_tap_length_cost * $distance}]
        if {$miss < $error} {
          set error $miss
          set choice [list $net $size [expr {$at + $delay}] $pin]
        }
      }
    }
    if {$choice eq ""} {
      $buffer setDoNotTouch 1
      puts [format "eco: SRAM %s leads by %.1f ps, and no tree net within %.0f um or size comes nearer" $name $lead $reach]
      continue
    }
    lassign $choice net size predicted pin
    if {$net ne $current} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
    }
    if {$size ne [$master getName]} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
    }
    $buffer setDoNotTouch 1
    puts [format "eco: SRAM %s leads by %.1f ps; its buffer, now %s, hangs on %s near %s, for a lead of %.1f ps" \
      $name $lead $size [$net getName] $pin [expr {[dict get $means [tile_of $name]] - $predicted}]]
    incr moved
  }
  return $moved
}
