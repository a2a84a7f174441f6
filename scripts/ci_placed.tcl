# Placed design: every endpoint constrained, macros legal, every supply pin on its net

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $env(LIBS_SLOW) {
  read_liberty $lib
}
read_def $env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Constraints of one mode
# The timer lists an endpoint that only a set_max_delay from an unclocked input reaches, such as a reset
# synchronizer's first stage, as unconstrained. Such an endpoint is bounded, so only one that no path reaches fails.
# The timer also stops the clock at a gate whose test enable is held high, so in shift mode the registers behind
# the clock gates look unclocked. Shift mode is read here for its names only, and sign-off's early run times it.
read_sdc $env(PLACED_SDC)
if {$env(PLACED_SDC) eq $env(SDC_FUNC)} {
  with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
  set unbounded 0
  foreach line [split $listing "\n"] {
    if {![regexp {^  (\S+)$} $line -> endpoint]} continue
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    with_output_to_variable paths {report_checks -to $pin -format end}
    if {[string match "*No paths found*" $paths]} {
      puts "  $endpoint is unconstrained"
      incr unbounded
    }
  }
  if {$unbounded} {
    fail "$env(PLACED_SDC) leaves $unbounded endpoints unconstrained"
  }
  foreach line [split $listing "\n"] {
    if {[regexp {(clock|loop)} $line] && ![regexp {unconstrained endpoints} $line]} {
      fail "$env(PLACED_SDC): $line"
    }
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# Supply pins
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [$pin getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        puts "  [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net"
}

if {$failures} {
  puts "placed design: $failures failures"
  exit 1
}
puts "placed design: clean"
