# Clock arrivals, late and rising, at the slow corner, and the mean of each tile's registers

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tile_of {name} {
  if {[regexp {^u_tile_(\d+)[./]} [string map {\\ {}} $name] -> tile]} {
    return $tile
  }
  return ""
}

proc tile_means {{timer arrival}} {
  set sums [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set tile [tile_of [get_full_name $cell]]
    if {$tile ne ""} {
      dict lappend sums $tile [$timer $pin]
    }
  }
  set means [dict create]
  dict for {tile values} $sums {
    dict set means $tile [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Taps on the register tree: every net that a tree buffer drives ahead of the clock gates, with the buffer's place.
# The SRAMs' own buffers are left out.
proc tree_taps {root} {
  set taps {}
  set pending [list $root]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend taps [list [$output getNet] [$inst getName]/Y $x $y]
      lappend pending [$output getNet]
    }
  }
  return $taps
}
