# SLVT budget

# Logic cells by threshold voltage, as the SLVT share check counts them
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc worst_output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Repair takes SLVT cells wherever they gain time. Where it took more than limit_pct of the logic cells, the
# SLVT cells with the most setup slack go back to their LVT twins, which leak about a sixth as much.
proc keep_slvt_budget {limit_pct} {
  set cells [logic_cells]
  set slvt {}
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend slvt $inst
    }
  }
  set allowed [expr {int(floor([llength $cells] * $limit_pct / 100.0))}]
  set excess [expr {[llength $slvt] - $allowed}]
  puts [format "vt: %d SLVT of %d logic cells (%.1f%%), budget %d" [llength $slvt] [llength $cells] \
    [expr {100.0 * [llength $slvt] / [llength $cells]}] $allowed]
  if {$excess <= 0} {
    return
  }
  set ranked {}
  foreach inst $slvt {
    lappend ranked [list [worst_output_slack $inst] $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    incr swapped
  }
  puts [format "vt: %d SLVT cells back to LVT, the last at %.1f ps of slack" $swapped \
    [lindex [lindex [lsort -real -decreasing -index 0 $ranked] [expr {$swapped - 1}]] 0]]
}
