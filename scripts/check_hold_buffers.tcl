# Hold buffers of a final layout by the path they sit on, against a limit

proc fail {message} {
  puts "check_hold_buffers: FAIL, $message"
  exit 1
}

if {![info exists ::env(CHECK_LAYOUT)] || ![file readable $::env(CHECK_LAYOUT)]} {
  fail "CHECK_LAYOUT names no readable layout"
}
set layout $::env(CHECK_LAYOUT)

# Layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $layout"
}

set sram_master $::env(SRAM_MASTER)
set scan_ports {scan_in* scan_out* scan_en test_mode}
set classes {input sram scan register}
set class_label {input "input port" sram "SRAM input" scan scan register "register to register"}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_scan_port {name} {
  foreach pattern $::scan_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A hold buffer, or any other buffer or inverter, which a chain is traced through
proc is_repeater {inst} {
  return [expr {[is_hold $inst] || [regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Class of the start of the chain that drives a net: input, scan or register
proc start_class {net} {
  if {[dict exists $::start_of [$net getId]]} {
    return [dict get $::start_of [$net getId]]
  }
  dict set ::start_of [$net getId] register
  set class ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set class [expr {[is_scan_port [$bterm getName]] ? "scan" : "input"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set inputs [signal_pins $inst in]
      if {[llength $inputs] != 1} {
        fail "repeater [$inst getName] has [llength $inputs] connected inputs"
      }
      set class [start_class [[lindex $inputs 0] getNet]]
    } else {
      set class register
    }
  }
  if {$class eq ""} {
    fail "net [$net getName] on a hold buffer chain has no driver"
  }
  dict set ::start_of [$net getId] $class
  return $class
}

# Classes of the ends that a net reaches through repeaters: sram, scan or register
proc end_classes {net} {
  if {[dict exists $::ends_of [$net getId]]} {
    return [dict get $::ends_of [$net getId]]
  }
  dict set ::ends_of [$net getId] {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [expr {[is_scan_port [$bterm getName]] ? "scan" : "register"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst]} {
      foreach output [signal_pins $inst out] {
        lappend ends {*}[end_classes [$output getNet]]
      }
    } elseif {$master eq $::sram_master} {
      lappend ends sram
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend ends scan
    } else {
      lappend ends register
    }
  }
  set ends [lsort -unique $ends]
  dict set ::ends_of [$net getId] $ends
  return $ends
}

# Every hold buffer once, in the first class that it serves
set start_of [dict create]
set ends_of [dict create]
set count [dict create]
set masters [dict create]
set by_master [dict create]
foreach class $classes {
  dict set count $class 0
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set inputs [signal_pins $inst in]
  set outputs [signal_pins $inst out]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "hold buffer [$inst getName] has [llength $inputs] connected inputs and [llength $outputs] outputs"
  }
  set served [concat [start_class [[lindex $inputs 0] getNet]] [end_classes [[lindex $outputs 0] getNet]]]
  foreach class $classes {
    if {$class in $served} {
      break
    }
  }
  set master [[$inst getMaster] getName]
  dict incr count $class
  dict incr masters $master
  dict set by_master $master $class [expr {[dict exists $by_master $master $class] ?
      [dict get $by_master $master $class] + 1 : 1}]
  incr total
}

# Report
puts ""
puts "Hold buffers in $layout"
puts [format "%-22s %8s %7s" class buffers share]
foreach class $classes {
  set share [expr {$total > 0 ? 100.0 * [dict get $count $class] / $total : 0.0}]
  puts [format "%-22s %8d %6.1f%%" [dict get $class_label $class] [dict get $count $class] $share]
}
puts [format "%-22s %8d" total $total]

puts ""
puts [format "%-22s %8s %8s %8s %8s %8s" master input SRAM scan register total]
foreach master [lsort [dict keys $masters]] {
  set row {}
  foreach class $classes {
    lappend row [expr {[dict exists $by_master $master $class] ? [dict get $by_master $master $class] : 0}]
  }
  puts [format "%-22s %8d %8d %8d %8d %8d" $master {*}$row [dict get $masters $master]]
}

# Limit
# A run without a limit still counts, so that a caller can learn the count, and then fails.
puts ""
if {![info exists ::env(HOLD_BUFFER_LIMIT)] || ![string is digit -strict $::env(HOLD_BUFFER_LIMIT)]} {
  puts "hold buffers: $total, no limit"
  fail "HOLD_BUFFER_LIMIT must give the largest number of hold buffers allowed"
}
set limit $::env(HOLD_BUFFER_LIMIT)
puts "hold buffers: $total, limit $limit"
if {$total > $limit} {
  fail "$total hold buffers exceed the limit of $limit"
}

# A level may also bound the buffers at SRAM inputs, such as an ECO that may add none there
if {[info exists ::env(HOLD_BUFFER_SRAM_LIMIT)] && $::env(HOLD_BUFFER_SRAM_LIMIT) ne ""} {
  if {![string is digit -strict $::env(HOLD_BUFFER_SRAM_LIMIT)]} {
    fail "HOLD_BUFFER_SRAM_LIMIT must be a count"
  }
  set sram_limit $::env(HOLD_BUFFER_SRAM_LIMIT)
  puts "hold buffers at SRAM inputs: [dict get $count sram], limit $sram_limit"
  if {[dict get $count sram] > $sram_limit} {
    fail "[dict get $count sram] hold buffers at SRAM inputs exceed the limit of $sram_limit"
  }
}
puts "check_hold_buffers: PASS"
