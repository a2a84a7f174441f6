# Flat timing at the ports of the final layout, one corner and mode, for comparison with the timing model

set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# Layout and parasitics
# The open timer can't read the layout tool's database, so it takes the final DEF with the kit's LEFs.
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(PNR_DIR)/final.odb
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Cell derates, which the chip applies to the model's delay arcs as to any cell, and the ports that the mode holds
# constant, which the model has no arcs for
set derates [dict create]
set constant_ports {}
set sdc [open $::env(CHECK_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side value]} {
    if {[dict exists $derates $side]} {
      error "check_timing_model: two global $side cell derates in $::env(CHECK_SDC)"
    }
    dict set derates $side $value
  }
  if {[regexp {^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> ports]} {
    foreach port [get_ports $ports] {
      lappend constant_ports [get_full_name $port]
    }
  } elseif {[regexp {^\s*set_case_analysis} $line]} {
    error "check_timing_model: cannot read \"$line\" in $::env(CHECK_SDC)"
  }
}
close $sdc
foreach side {early late} {
  if {![dict exists $derates $side]} {
    error "check_timing_model: no global $side cell derate in $::env(CHECK_SDC)"
  }
}

# Operating point
# Ideal edges at every input and the SDC's load at every output, where the model's tables are read too. Each
# clock is timed on its own against ports at zero delay, so paths between clocks are left out.
set load $::env(CHECK_LOAD_FF)
set_input_transition 0 [all_inputs]
set_load $load [all_outputs]
set clocks [all_clocks]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports $constant_ports]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

proc figure {value} {
  if {![string is double -strict $value] || [regexp -nocase {inf|nan} $value]} {
    return none
  }
  return [format "%.4f" $value]
}

proc offset {base value} {
  set value [figure $value]
  if {$value eq "none"} {
    return none
  }
  return [format "%.4f" [expr {$base - $value}]]
}

set out [open $::env(CHECK_OUT) w]
puts $out "# Flat timing of the final layout, $::env(CHECK_MODE) mode, $corner corner (ps)"
puts $out "# point clock_slew 0"
puts $out "# point input_slew 0"
puts $out "# point load $load"
puts $out "# derate early [dict get $derates early]"
puts $out "# derate late [dict get $derates late]"
foreach clock $clocks {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set port_name [get_full_name $port]
    puts $out "$port_name $name setup [offset $period [get_property $port slack_max_rise]]\
      [offset $period [get_property $port slack_max_fall]]"
    puts $out "$port_name $name hold [offset 0 [get_property $port slack_min_rise]]\
      [offset 0 [get_property $port slack_min_fall]]"
  }
  foreach port $outputs {
    set port_name [get_full_name $port]
    puts $out "$port_name $name late [offset $period [get_property $port slack_max_rise]]\
      [offset $period [get_property $port slack_max_fall]]"
    puts $out "$port_name $name early [figure [get_property $port slack_min_rise]]\
      [figure [get_property $port slack_min_fall]]"
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# Clock arrival at the registers, midway between early and late as the port budgets count it, for the notes
# on integration. Macros and clock gates are no sinks of the tree.
set port_registers [dict create]
set functional_inputs {}
foreach port $inputs {
  if {![regexp {^(rst_n|ring_rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port $outputs {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only -flat] {
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach clock $clocks {
  set all {}
  set ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set early [figure [get_property $pin arrival_min_rise]]
    set late [figure [get_property $pin arrival_max_rise]]
    if {$early eq "none" || $late eq "none"} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend all $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend ports $arrival
    }
  }
  set line "# clock [get_full_name $clock]"
  foreach group {all ports} label {registers port_registers} {
    set values [lsort -real [set $group]]
    if {[llength $values]} {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format " %s %d min %.1f mean %.1f max %.1f" $label [llength $values] [lindex $values 0] $mean \
        [lindex $values end]]
    }
  }
  puts $out $line
  puts [string range $line 2 end]
}
close $out
puts "check_timing_model: flat figures of $::env(CHECK_MODE) at $corner written"
