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

proc tile_means {} {
  set sums [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set tile [tile_of [get_full_name $cell]]
    if {$tile ne ""} {
      dict lappend sums $tile [arrival $pin]
    }
  }
  set means [dict create]
  dict for {tile values} $sums {
    dict set means $tile [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
