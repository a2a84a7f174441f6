# SRAM clock leads on the routed wires
# The clock tree stage hangs each SRAM's clock buffer on the tree net that its placement estimate puts nearest
# sram_clock_lead ahead of the tile's mean. On the extracted wires of the grade's layouts a lead moved by up to
# 13 ps from that estimate, out of the window. eco.tcl sources this file where a grade's settings set
# eco_sram_lead_margin: each round then measures every lead on its own extraction, and an SRAM whose lead lies
# more than the window less that margin from sram_clock_lead moves its buffer's input to the tree net that then
# gives the nearest lead, by retap_srams below. The round's incremental routing wires it, and the next round
# measures again.

source [file join [file dirname [info script]] tile_clocks.tcl]

# Leads at the fast corner
# A level that holds the leads at FF as well sets sram_fast_lead and sram_fast_lead_window. A pin's property gives
# its latest arrival over all scenes, which is the slow corner's, so the fast scene's late arrival is read from
# the arrival report, as the clock check reads it.
set hold_fast_leads [info exists sram_fast_lead]

proc fast_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene func_fast -digits 3 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
    error "sram_leads: no rising arrival of clk at $pin at the fast corner"
  }
  return $value
}

# {name {buffer lead fast_lead}} for every SRAM, from the current parasitics; fast_lead is empty where not held
proc sram_leads {} {
  set means [tile_means]
  if {$::hold_fast_leads} {
    set fast_means [tile_means fast_arrival]
  }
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
    set fast_lead ""
    if {$::hold_fast_leads} {
      set fast_lead [expr {[dict get $fast_means [tile_of $name]] - [fast_arrival $name/clk]}]
    }
    dict set leads $name [list [$driver getInst] [expr {[dict get $means [tile_of $name]] - [arrival $name/clk]}] \
      $fast_lead]
  }
  return $leads
}

proc report_sram_leads {label {stage eco}} {
  dict for {name state} [sram_leads] {
    lassign $state buffer lead fast_lead
    set fast [expr {$fast_lead eq "" ? "" : [format ", %.1f ps at FF" $fast_lead]}]
    puts [format "%s: %s, SRAM %s lead %.1f ps%s, buffer %s on %s" $stage $label $name $lead $fast [$buffer getName] \
      [[[$buffer findITerm A] getNet] getName]]
  }
}

# Whether a lead lies outside its window less the margin, at SS and, where held, at FF
proc lead_misses {lead fast_lead margin} {
  if {abs($lead - $::sram_clock_lead) > $::sram_lead_window - $margin} {
    return 1
  }
  return [expr {$fast_lead ne "" && abs($fast_lead - $::sram_fast_lead) > $::sram_fast_lead_window - $margin}]
}

# How many SRAMs miss by more than the window less the margin
proc sram_lead_misses {margin} {
  set misses 0
  dict for {name state} [sram_leads] {
    lassign $state buffer lead fast_lead
    incr misses [lead_misses $lead $fast_lead $margin]
  }
  return $misses
}

# The SRAMs that miss by more than the window less the margin, by name
proc sram_lead_missing {margin} {
  set missing {}
  dict for {name state} [sram_leads] {
    lassign $state buffer lead fast_lead
    if {[lead_misses $lead $fast_lead $margin]} {
      lappend missing $name
    }
  }
  return [lsort $missing]
}

# How far a choice lies from the window's centre at SS, in ps. Where the leads at FF are held, the miss at FF counts
# in the same share of its own window, and the worse of the two is taken.
proc lead_error {miss fast_miss} {
  if {$fast_miss eq ""} {
    return $miss
  }
  return [expr {max($miss, $fast_miss * $::sram_lead_window / $::sram_fast_lead_window)}]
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
# within reach of the buffer count, and a longer new wire costs sram_tap_length_cost a um. Where the leads at FF are
# held too, a choice is judged by the worse of its two leads, each against its own window.
proc retap_srams {margin reach} {
  set block [ord::get_db_block]
  set taps [tree_taps [[$block findBTerm clk] getNet]]
  set means [tile_means]
  if {$::hold_fast_leads} {
    set fast_means [tile_means fast_arrival]
  }
  # The two halves of a bank keep their buffers on one tree net, so they move together, judged by the worse of
  # them. A full-width macro is a group of one.
  set groups [dict create]
  dict for {name state} [sram_leads] {
    dict lappend groups [regsub {\.half_\d+$} $name {}] [list $name {*}$state]
  }
  # A level that sets eco_sram_lead_retry keeps, from round to round, each bank's best measured state and the tree
  # nets whose move came out more than 3 ps worse than predicted. Those nets are not tried again for the bank, and a
  # bank that no net can bring nearer goes back to its best state.
  set memory [expr {[info exists ::eco_sram_lead_retry] && $::eco_sram_lead_retry}]
  foreach store {retap_best retap_bad retap_last} {
    if {![info exists ::$store]} {
      set ::$store [dict create]
    }
  }
  set moved 0
  dict for {group members} $groups {
    set missing 0
    foreach member $members {
      lassign $member name buffer lead fast_lead
      incr missing [lead_misses $lead $fast_lead $margin]
    }
    if {$memory} {
      set now -1e9
      set now_sizes {}
      foreach member $members {
        lassign $member name buffer lead fast_lead
        set fast_miss [expr {$::hold_fast_leads ? abs($fast_lead - $::sram_fast_lead) : ""}]
        set now [expr {max($now, [lead_error [expr {abs($lead - $::sram_clock_lead)}] $fast_miss])}]
        lappend now_sizes [[$buffer getMaster] getName]
      }
      set now_net [[[lindex $members 0 1] findITerm A] getNet]
      if {![dict exists $::retap_best $group] || $now < [lindex [dict get $::retap_best $group] 0]} {
        dict set ::retap_best $group [list $now $now_net $now_sizes]
      }
      if {[dict exists $::retap_last $group]} {
        lassign [dict get $::retap_last $group] last_net last_error
        if {$last_net eq $now_net && $now > $last_error + 3.0} {
          dict lappend ::retap_bad $group [$now_net getName]
          puts [format "eco: bank %s came out %.1f ps from its windows on %s, where %.1f was predicted" $group $now \
            [$now_net getName] $last_error]
        }
        dict unset ::retap_last $group
      }
    }
    if {!$missing} {
      continue
    }
    set buffers {}
    foreach member $members {
      lappend buffers [lindex $member 1]
    }
    set current [[[lindex $buffers 0] findITerm A] getNet]
    set masters [dict create]
    foreach buffer $buffers {
      dict set masters [$buffer getName] [$buffer getMaster]
    }
    set mean [dict get $means [tile_of $name]]
    set fast_mean [expr {$::hold_fast_leads ? [dict get $fast_means [tile_of $name]] : 0.0}]
    # Delay from each buffer's input to its SRAM's pin, by size
    set through [dict create]
    foreach buffer $buffers {
      $buffer setDoNotTouch 0
    }
    foreach size $::sram_clock_buffer_sizes {
      foreach buffer $buffers {
        $buffer swapMaster [[ord::get_db] findMaster $size]
      }
      set delays {}
      foreach member $members {
        lassign $member name buffer
        set fast_through 0.0
        if {$::hold_fast_leads} {
          set fast_through [expr {[fast_arrival $name/clk] - [fast_arrival [$buffer getName]/A]}]
        }
        lappend delays [expr {[arrival $name/clk] - [arrival [$buffer getName]/A]}] $fast_through
      }
      dict set through $size $delays
    }
    foreach buffer $buffers {
      $buffer swapMaster [dict get $masters [$buffer getName]]
    }
    # Arrival at each buffer's input on the present net and on every tree net within reach of all of them
    set at_current {}
    foreach buffer $buffers {
      set fast_at 0.0
      if {$::hold_fast_leads} {
        set fast_at [fast_arrival [$buffer getName]/A]
      }
      lappend at_current [arrival [$buffer getName]/A] $fast_at
    }
    set sources [list [list $current $at_current 0.0 [[lindex $buffers 0] getName]/A]]
    foreach tap $taps {
      set net [lindex $tap 0]
      if {$net eq $current} {
        continue
      }
      if {$memory && [dict exists $::retap_bad $group] && [$net getName] in [dict get $::retap_bad $group]} {
        continue
      }
      set at_net {}
      set farthest 0.0
      set near ""
      foreach buffer $buffers {
        lassign [[$buffer findITerm A] getAvgXY] found x y
        set sink [nearest_sink $net $x $y]
        if {$sink eq "" || [lindex $sink 0] > $reach} {
          set at_net ""
          break
        }
        lassign $sink distance pin
        set wire [expr {$::sram_wire_delay * $distance * $distance}]
        set fast_at 0.0
        if {$::hold_fast_leads} {
          set fast_at [expr {[fast_arrival $pin] + $wire * $fast_mean / $mean}]
        }
        lappend at_net [expr {[arrival $pin] + $wire}] $fast_at
        set farthest [expr {max($farthest, $distance)}]
        if {$near eq ""} {
          set near $pin
        }
      }
      if {$at_net ne ""} {
        lappend sources [list $net $at_net $farthest $near]
      }
    }
    set target [expr {$mean - $::sram_clock_lead}]
    if {$::hold_fast_leads} {
      set fast_target [expr {$fast_mean - $::sram_fast_lead}]
    }
    set error -1e9
    set outside 0
    foreach member $members {
      lassign $member name buffer lead fast_lead
      set fast_miss ""
      if {$::hold_fast_leads} {
        set fast_miss [expr {abs($fast_lead - $::sram_fast_lead)}]
      }
      set member_error [lead_error [expr {abs([arrival $name/clk] - $target)}] $fast_miss]
      set error [expr {max($error, $member_error - 1.0)}]
      incr outside [expr {$member_error > $::sram_lead_window}]
    }
    # With the memory above, a choice that brings more halves inside both windows wins over one that only lowers the
    # worse half's error.
    # On each net, each half takes the size that brings it nearest, and the net is judged by the worse half.
    set choice ""
    foreach source $sources {
      lassign $source net ats distance pin
      set miss -1e9
      set sizes {}
      set predicted {}
      set index 0
      set source_outside 0
      foreach {at fast_at} $ats {
        set member_miss ""
        dict for {size delays} $through {
          lassign [lrange $delays [expr {2 * $index}] [expr {2 * $index + 1}]] delay fast_delay
          set fast_miss ""
          if {$::hold_fast_leads} {
            set fast_miss [expr {abs($fast_at + $fast_delay - $fast_target)}]
          }
          set this_miss [expr {[lead_error [expr {abs($at + $delay - $target)}] $fast_miss] + $::sram_tap_length_cost * $distance}]
          if {$member_miss eq "" || $this_miss < $member_miss} {
            set member_miss $this_miss
            set member_size $size
            set member_predicted [list [expr {$at + $delay}] [expr {$fast_at + $fast_delay}]]
            set member_outside [expr {[lead_error [expr {abs($at + $delay - $target)}] $fast_miss] > $::sram_lead_window}]
          }
        }
        incr source_outside $member_outside
        set miss [expr {max($miss, $member_miss)}]
        lappend sizes $member_size
        lappend predicted {*}$member_predicted
        incr index
      }
      if {$memory ? ($source_outside < $outside || ($source_outside == $outside && $miss < $error)) : $miss < $error} {
        set error $miss
        set outside $source_outside
        set choice [list $net $sizes $predicted $pin]
      }
    }
    if {$choice eq "" && $memory} {
      lassign [dict get $::retap_best $group] best_error best_net best_sizes
      if {$best_error < $now && ($best_net ne $now_net || $best_sizes ne $now_sizes)} {
        foreach member $members best_size $best_sizes {
          lassign $member name buffer lead fast_lead
          if {$best_net ne $current} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $best_net
          }
          $buffer swapMaster [[ord::get_db] findMaster $best_size]
          $buffer setDoNotTouch 1
          puts [format "eco: SRAM %s leads by %.1f ps; its buffer goes back to %s on %s, where it measured %.1f ps off" \
            $name $lead $best_size [$best_net getName] $best_error]
        }
        dict set ::retap_last $group [list $best_net $best_error]
        incr moved
        continue
      }
    }
    if {$choice eq ""} {
      foreach member $members {
        lassign $member name buffer lead fast_lead
        $buffer setDoNotTouch 1
        puts [format "eco: SRAM %s leads by %.1f ps, and no tree net within %.0f um or size comes nearer" $name $lead $reach]
      }
      continue
    }
    lassign $choice net sizes predicted pin
    if {$memory} {
      dict set ::retap_last $group [list $net $error]
    }
    foreach member $members size $sizes {predicted_lead fast_predicted} $predicted {
      lassign $member name buffer lead fast_lead
      if {$net ne $current} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
      }
      if {$size ne [[dict get $masters [$buffer getName]] getName]} {
        $buffer swapMaster [[ord::get_db] findMaster $size]
      }
      $buffer setDoNotTouch 1
      set fast [expr {$::hold_fast_leads ? [format " (%.1f ps at FF)" [expr {$fast_mean - $fast_predicted}]] : ""}]
      puts [format "eco: SRAM %s leads by %.1f ps; its buffer, now %s, hangs on %s near %s, for a lead of %.1f ps%s" \
        $name $lead $size [$net getName] $pin [expr {$mean - $predicted_lead}] $fast]
    }
    incr moved
  }
  return $moved
}
