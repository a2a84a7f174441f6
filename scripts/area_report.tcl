# Placed standard cells of a layout by kind, with their area and the core's utilization

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set cell [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    return physical
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    return registers
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[regexp {^(clkbuf|port_clock_buffer|sram_clock_buffer)} $name]} {
    return "clock tree"
  }
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  return logic
}

set kinds {registers "clock gates" "clock tree" "hold buffers" logic}
foreach kind [concat $kinds sram physical] {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "area_report: [$inst getName] is not placed"
  }
  set kind [kind_of $inst]
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set cells 0
set cell_area 0.0
puts "Standard cells in $::env(CHECK_DEF)"
puts [format "%-14s %8s %12s" kind cells "area (um2)"]
foreach kind $kinds {
  puts [format "%-14s %8d %12.1f" $kind $count($kind) $area($kind)]
  incr cells $count($kind)
  set cell_area [expr {$cell_area + $area($kind)}]
}
puts [format "%-14s %8d %12.1f" total $cells $cell_area]
puts [format "SRAMs %d, %.1f um2; taps, fill and other physical cells %d, left out" $count(sram) $area(sram) \
  $count(physical)]
puts [format "core %.1f um2, utilization %.1f%% with the SRAMs" $core_area \
  [expr {100.0 * ($cell_area + $area(sram)) / $core_area}]]
if {$cells == 0} {
  error "area_report: no standard cells in $::env(CHECK_DEF)"
}
puts "area_report: done"
