# Clock tree of clk on a final layout and its parasitics, at the slow and fast corners

proc fail {message} {
  puts "clock_tree_report: FAIL, $message"
  exit 1
}

foreach name {CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file"
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FUNC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock clk
set sram_master $::env(SRAM_MASTER)

# Tree cells by level, from the port down
# Buffers and inverters count as tree cells, clock gates are passed through and counted apart.
set bterm [$block findBTerm $clock]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  fail "no net on port $clock"
}
set tree_nets {}
set unrouted 0
set wire_length 0
set cells_at_level [dict create]
set cells_of_master [dict create]
set masters_at_level [dict create]
set gates 0
set sink_depths {}
set pending [list [list [$bterm getNet] 0]]
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  lappend tree_nets $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    incr wire_length [$wire getLength]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB\d|ICG)} $master -> kind]} {
      set next $level
      if {$kind eq "ICG"} {
        incr gates
      } else {
        set next [expr {$level + 1}]
        dict incr cells_at_level $next
        dict incr cells_of_master $master
        dict set masters_at_level $next $master [expr {[dict exists $masters_at_level $next $master] ?
            [dict get $masters_at_level $next $master] + 1 : 1}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    } else {
      lappend sink_depths $level
    }
  }
}
if {[dict size $cells_of_master] == 0} {
  fail "no clock tree on $clock"
}
if {$unrouted > 0} {
  fail "$unrouted nets of the tree of $clock have no routing"
}

# Arrival at the clock pins, late and rising
# Defining a scene on the fast views after the slow figures are taken makes it the scene of the timer, with the
# same constraints and parasitics. Both sets are taken before the report, so that the messages of the fast views'
# reading stay above it.
proc arrivals {} {
  set values [dict create registers {} srams {}]
  foreach pin [all_registers -clock $::clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set group [expr {$master eq $::sram_master ? "srams" : "registers"}]
    dict lappend values $group [get_property $pin arrival_max_rise]
  }
  return $values
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted [expr {int(floor(0.01 * ($count - 1)))}]]
  set high [lindex $sorted [expr {int(ceil(0.99 * ($count - 1)))}]]
  return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end] $low $high]
}

set arrival(SS) [arrivals]
foreach lib $::env(LIBS_FAST) {
  if {$lib ni $::env(LIBS_SLOW)} {
    read_liberty $lib
  }
}
define_scene fast -liberty $::env(LIBS_FAST)
set arrival(FF) [arrivals]

puts ""
puts "Clock tree of $clock in $::env(CHECK_DEF), parasitics from $::env(CHECK_SPEF)"
puts ""
puts [format "%-6s %6s  %s" level cells masters]
foreach level [lsort -integer [dict keys $cells_at_level]] {
  set names {}
  dict for {master cells} [dict get $masters_at_level $level] {
    lappend names "$master $cells"
  }
  puts [format "%-6d %6d  %s" $level [dict get $cells_at_level $level] [join [lsort $names] ", "]]
}
puts ""
puts [format "%-24s %6s" master cells]
set buffers 0
foreach master [lsort [dict keys $cells_of_master]] {
  puts [format "%-24s %6d" $master [dict get $cells_of_master $master]]
  incr buffers [dict get $cells_of_master $master]
}
set sorted_depths [lsort -integer $sink_depths]
puts [format "%-24s %6d" total $buffers]
puts ""
puts [format "tree cells %d, clock gates %d, levels %d, nets %d, wire length %.1f um" $buffers $gates \
    [llength [dict keys $cells_at_level]] [llength $tree_nets] [expr {double($wire_length) / $dbu}]]
puts [format "tree cells from the port to a clock pin: %d to %d" [lindex $sorted_depths 0] [lindex $sorted_depths end]]

puts ""
puts "Arrival at the clock pins of $clock, late and rising (ps)"
puts [format "%-7s %-10s %6s %8s %8s %8s %8s %8s %8s %8s" corner group pins min mean max skew p1 p99 "p1-p99"]
foreach corner {SS FF} {
  foreach group {registers srams} {
    set values [dict get $arrival($corner) $group]
    if {[llength $values] == 0} {
      fail "no $group on $clock"
    }
    lassign [statistics $values] count low mean high p1 p99
    set mean_of($corner,$group) $mean
    puts [format "%-7s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $group $count $low $mean $high \
        [expr {$high - $low}] $p1 $p99 [expr {$p99 - $p1}]]
  }
}
puts ""
puts [format "mean register insertion delay FF / SS: %.1f / %.1f = %.3f" $mean_of(FF,registers) \
    $mean_of(SS,registers) [expr {$mean_of(FF,registers) / $mean_of(SS,registers)}]]
puts "clock_tree_report: done"
