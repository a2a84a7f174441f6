# Power of one layout stage at the slow corner, with the workload's activity, cell by cell

set stage $::env(POWER_STAGE)
read_db $::env(POWER_ODB)
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}

# Constraints
# From the clock tree on, the port budgets count from the registers' mean arrival, as in the flow.
set tree_built [expr {$stage ni {floorplan pdn scan place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Activity
# The simulator writes the toggles of every net of the block, and none of the cells' pins, which read_saif would
# need. Each net's toggle rate and duty go to all the pins on it instead.
proc plain_name {text} {
  string map {\\ {}} $text
}

set saif [open $::env(POWER_SAIF)]
set scope [split $::env(POWER_SCOPE) /]
set path {}
set duration 0
set timescale_ps 0
set activity [dict create]
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+([0-9.eE+]+)\)$} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)$} $line -> count unit]} {
    set timescale_ps [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1000000.0} $unit]}]
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
    lappend path I[plain_name $name]
    continue
  }
  if {$line eq "(NET"} {
    lappend path N
    continue
  }
  if {$line eq ")"} {
    set path [lrange $path 0 end-1]
    continue
  }
  if {[regexp {^\((\S+)\s+\(T0 ([0-9]+)\)\s+\(T1 ([0-9]+)\)\s+\(TX ([0-9]+)\)\s+\(TC ([0-9]+)\)\)$} $line \
           -> name t0 t1 tx tc]} {
    set instances [lmap item $path {
      if {[string index $item 0] ne "I"} continue
      string range $item 1 end
    }]
    if {$instances eq $scope} {
      dict set activity [plain_name $name] [list $t0 $t1 $tc]
    }
    continue
  }
  if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)} $line]} {
    if {$line eq "(SAIFILE"} {
      lappend path F
    }
    continue
  }
  error "power_report: cannot read \"$line\" in $::env(POWER_SAIF)"
}
close $saif
if {$duration <= 0 || $timescale_ps <= 0} {
  error "power_report: no DURATION or TIMESCALE in $::env(POWER_SAIF)"
}
if {![dict size $activity]} {
  error "power_report: no net of scope $::env(POWER_SCOPE) in $::env(POWER_SAIF)"
}
set window_ps [expr {$duration * $timescale_ps}]
puts "power_report: [dict size $activity] nets over [format %.1f [expr {$window_ps / 1000.0}]] ns"

# The session's time unit is the picosecond of the libraries, which -density counts in.
# The SRAM model drives unknown read data after every edge that is no read, and the simulator counts no toggle into
# or out of the unknown state. Such a net gets its toggle rate over the time it was known, which takes the place of
# the read data that a two-state simulation would show.
set annotated 0
set missing 0
set unknown_nets 0
foreach net [get_nets *] {
  set name [plain_name [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} {
    continue
  }
  if {![dict exists $activity $name]} {
    incr missing [llength $pins]
    continue
  }
  lassign [dict get $activity $name] t0 t1 tc
  set known [expr {$t0 + $t1}]
  if {$known < $duration} {
    incr unknown_nets
  }
  set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
  set density [expr {$known > 0 ? $tc / ($known * $timescale_ps) : 0.0}]
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated [llength $pins]
}

# Leaf pins on no net count against the annotation too.
set pin_count [llength [get_pins -hierarchical *]]
puts "power_report: $annotated of $pin_count pins annotated, $missing on nets the activity lacks"
puts "power_report: $unknown_nets nets unknown for part of the window"

# Clock rates from the activity, in transitions per second
set clock_rates {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [plain_name [get_full_name $source]]
    if {![dict exists $activity $name]} {
      error "power_report: no activity for clock source $name"
    }
    set rate [expr {[lindex [dict get $activity $name] 2] / ($window_ps * 1e-12)}]
    lappend clock_rates $name $rate
    puts "power_report: clock $name [format %.4e $rate] transitions/s"
  }
}

# Power cell by cell
set cells [get_cells *]
set by_name [dict create]
foreach cell $cells {
  dict set by_name [plain_name [get_full_name $cell]] $cell
}
set report_file $::env(POWER_OUT).report
report_power -instances $cells -digits 6 > $report_file
set row_pattern {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$}
set head_pattern {^\s*(Internal\s+Switching|Power\s+Power|-+)}
set rows {}
set channel [open $report_file]
while {[gets $channel line] >= 0} {
  if {[regexp $row_pattern $line -> internal switching leakage total name]
      && [string is double -strict $internal] && [string is double -strict $switching]
      && [string is double -strict $leakage] && [string is double -strict $total]} {
    lappend rows [list $name $internal $switching $leakage $total]
  } elseif {![regexp $head_pattern $line] && [string trim $line] ne ""} {
    error "power_report: cannot read \"$line\" in $report_file"
  }
}
close $channel
file delete $report_file
if {[llength $rows] != [llength $cells]} {
  error "power_report: [llength $rows] cells in the power report of [llength $cells]"
}

# Groups
# The clock tree is every buffer, inverter and clock gate that drives a clock net, and the tree's own cells by name.
proc group_of {cell master} {
  set name [get_full_name $cell]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return clock
  }
  if {[regexp {^(clkbuf|port_clock_buffer|sram_clock_buffer)} $name]} {
    return clock
  }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        return clock
      }
    }
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    return registers
  }
  if {[string match hold* $name]} {
    return hold
  }
  return logic
}

set out [open $::env(POWER_OUT).new w]
puts $out "# stage $stage"
puts $out "# pins $pin_count"
puts $out "# annotated $annotated"
puts $out "# window_ns [format %.3f [expr {$window_ps / 1000.0}]]"
foreach {name rate} $clock_rates {
  puts $out "# clock $name [format %.6e $rate]"
}
puts $out [join {instance cell internal_w switching_w leakage_w total_w group unit} \t]
foreach row $rows {
  lassign $row name internal switching leakage total
  set name [plain_name $name]
  set cell [dict get $by_name $name]
  set master [get_property $cell ref_name]
  set unit [expr {[regexp {^([^.]+)\.} $name -> first] ? $first : "top"}]
  puts $out [join [list $name $master $internal $switching $leakage $total [group_of $cell $master] $unit] \t]
}
close $out
file rename -force $::env(POWER_OUT).new $::env(POWER_OUT)

# Block totals for the log
report_power
