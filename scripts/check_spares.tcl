# Spare cells of a final layout: share, regions, reach and connections

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

if {![info exists ::env(CHECK_LAYOUT)] || ![file readable $::env(CHECK_LAYOUT)]} {
  puts "check_spares: FAIL (CHECK_LAYOUT names no readable layout)"
  exit 1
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
  puts "check_spares: FAIL (no design in $layout)"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Spare cells in $layout"

set share_min 0.8
set share_max 1.5
set reach_limit 60.0
set channel_count 4
set scan_control_pins {CLK SE SI}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc short_master {inst} {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}

# Channels and strips
# The macro columns are merged where they abut, so the gaps between them are the strips at the core's west and east
# edges, the tile channels, and the column that holds the keep-out, which splits into the north and south strips.
set core [$block getCoreArea]
set spans {}
set macro_top [$core yMin]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set macro_top [expr {max($macro_top, [$box yMax])}]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  }
}
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
if {[llength $spans] == 0 || [llength $keepouts] != 1} {
  puts "check_spares: FAIL ([llength $spans] macros and [llength $keepouts] hard placement blockages, one expected)"
  exit 1
}
set keepout [lindex $keepouts 0]
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
  } else {
    lappend merged $span
  }
}
set gaps [list [list [$core xMin] [lindex $merged 0 0]]]
for {set index 1} {$index < [llength $merged]} {incr index} {
  lappend gaps [list [lindex $merged [expr {$index - 1}] 1] [lindex $merged $index 0]]
}
lappend gaps [list [lindex $merged end 1] [$core xMax]]

set keepout_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set regions {}
set region_x {}
set channel 0
foreach gap $gaps {
  lassign $gap x0 x1
  if {$x1 <= $x0} {
    continue
  }
  if {$x0 == [$core xMin]} {
    set names {{west strip}}
  } elseif {$x1 == [$core xMax]} {
    set names {{east strip}}
  } elseif {$x0 < $keepout_x && $keepout_x < $x1} {
    set names {{north strip} {south strip}}
  } else {
    set names [list "channel $channel"]
    incr channel
  }
  foreach name $names {
    lappend regions $name
    dict set region_x $name $gap
  }
}
if {$channel != $channel_count} {
  fail "the macro columns leave $channel tile channels, $channel_count expected"
}
set regions [lsort -command {apply {{a b} {
  set order {channel west east north south}
  expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}}}} $regions]
foreach name $regions {
  lassign [dict get $region_x $name] x0 x1
  puts [format "region %-12s x %.3f to %.3f um" $name [um $x0] [um $x1]]
}

# Rows above or below every macro column run across the tiles. Cells there lie in a band, which may hold spares
# beyond the eight regions.
proc region_of {x y} {
  dict for {name gap} $::region_x {
    lassign $gap x0 x1
    if {$x < $x0 || $x > $x1} {
      continue
    }
    if {$name eq "north strip" && $y < [$::keepout yMax]} {
      continue
    }
    if {$name eq "south strip" && $y > [$::keepout yMin]} {
      continue
    }
    return $name
  }
  if {$y >= $::macro_top} {
    return "band above the macros"
  }
  if {$y <= $::macro_bottom} {
    return "band below the macros"
  }
  return ""
}

# Spare and logic cells
set fill_masters [dict create]
foreach name $fill_cells {
  dict set fill_masters $name 1
}
set logic {}
set spares {}
set cluster_of [dict create]
set kind_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master getName] eq $tap_master
      || [dict exists $fill_masters [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend logic $inst
    continue
  }
  lappend spares $inst
  if {[regexp {^spare_(.+)_tie_\d+$} $name -> cluster]} {
    set kind tie
  } elseif {[regexp {^spare_(.+)_\d+$} $name -> cluster]} {
    set kind [expr {[$master isSequential] ? "flop" : "logic"}]
  } else {
    fail "spare $name does not follow spare_<cluster>_<index> or spare_<cluster>_tie_<k>"
    continue
  }
  if {$kind eq "tie" && ![string match TIE* [$master getName]]} {
    fail "spare $name is named as a tie cell but is a [short_master $inst]"
  }
  if {$kind eq "flop" && ![string match SDFH* [$master getName]]} {
    fail "spare flop $name is a [short_master $inst], not a scan flop"
  }
  dict set cluster_of $name $cluster
  dict set kind_of $name $kind
}
if {[llength $spares] == 0} {
  puts "check_spares: FAIL (no spare cell in $layout)"
  exit 1
}

# Share of the logic cells
set ties [llength [lsearch -all [dict values $kind_of] tie]]
set share [expr {100.0 * [llength $spares] / [llength $logic]}]
set line [format "%d spare cells (%d of them tie cells) against %d logic cells, %.2f%%" [llength $spares] $ties \
    [llength $logic] $share]
if {$share < $share_min || $share > $share_max} {
  fail "$line, outside $share_min% to $share_max%"
} else {
  pass "$line, within $share_min% to $share_max%"
}

# Clusters by region
set clusters [dict create]
set cells [dict create]
set masters [dict create]
foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $cluster_of $name]} {
    continue
  }
  lassign [center $inst] x y
  set region [region_of $x $y]
  if {$region eq ""} {
    fail [format "spare %s at (%.2f, %.2f) um lies in no channel or strip" $name [um $x] [um $y]]
    continue
  }
  set cluster [dict get $cluster_of $name]
  dict lappend clusters $cluster $region
  set master [short_master $inst]
  dict set masters $master 1
  dict incr cells "$region $master"
}
set region_clusters [dict create]
dict for {cluster places} $clusters {
  set places [lsort -unique $places]
  if {[llength $places] > 1} {
    fail "spare cluster $cluster spreads over [join $places { and }]"
  }
  foreach region $places {
    dict incr region_clusters $region
  }
}
set masters [lsort [dict keys $masters]]
set rows $regions
foreach band {{band above the macros} {band below the macros}} {
  if {[dict exists $region_clusters $band]} {
    lappend rows $band
  }
}
puts ""
puts [format "%-22s %8s %s %6s" region clusters [join [lmap master $masters {format %8s $master}]] cells]
set totals [dict create]
foreach region $rows {
  set count [expr {[dict exists $region_clusters $region] ? [dict get $region_clusters $region] : 0}]
  set row {}
  set sum 0
  foreach master $masters {
    set value [expr {[dict exists $cells "$region $master"] ? [dict get $cells "$region $master"] : 0}]
    lappend row [format %8d $value]
    incr sum $value
    dict incr totals $master $value
  }
  puts [format "%-22s %8d %s %6d" $region $count [join $row] $sum]
}
puts [format "%-22s %8d %s %6d" total [dict size $clusters] \
    [join [lmap master $masters {format %8d [dict get $totals $master]}]] [llength $spares]]
puts ""
set empty 0
foreach region $regions {
  if {![dict exists $region_clusters $region]} {
    fail "$region holds no spare cluster"
    incr empty
  }
}
if {$empty == 0} {
  pass "every tile channel and strip holds a spare cluster"
}

# Reach
# Spares are sorted into square bins, and each logic cell looks through rings of bins around its own until the
# ring's inner edge lies beyond the best distance found. The limit holds the straight distance between cell
# centres. The Manhattan distance, which a metal fix wires at least, is reported beside it.
set bin [expr {round(15.0 * $dbu)}]
set bins [dict create]
foreach inst $spares {
  lassign [center $inst] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
}
set ring_limit [expr {([$core dx] + [$core dy]) / $bin + 1}]
set farthest 0.0
set farthest_cell ""
set farthest_wire 0
set farthest_wire_cell ""
foreach inst $logic {
  lassign [center $inst] x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set best_square inf
  set best_wire inf
  for {set ring 0} {$ring <= $ring_limit} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
        if {![dict exists $bins "$i $j"]} {
          continue
        }
        foreach point [dict get $bins "$i $j"] {
          set dx [expr {abs([lindex $point 0] - $x)}]
          set dy [expr {abs([lindex $point 1] - $y)}]
          set best_square [expr {min($best_square, double($dx) * $dx + double($dy) * $dy)}]
          set best_wire [expr {min($best_wire, $dx + $dy)}]
        }
      }
    }
    if {$best_wire <= $ring * $bin} {
      break
    }
  }
  set best [expr {sqrt($best_square)}]
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell $inst
  }
  if {$best_wire > $farthest_wire} {
    set farthest_wire $best_wire
    set farthest_wire_cell $inst
  }
}
proc describe {inst} {
  lassign [center $inst] x y
  set region [region_of $x $y]
  set place [expr {$region eq "" ? "the core" : [string match channel* $region] ? $region : "the $region"}]
  return [format "%s at (%.2f, %.2f) um in %s" [$inst getName] [um $x] [um $y] $place]
}
set line [format "farthest logic cell from a spare, straight: %s, %.2f um" [describe $farthest_cell] [um $farthest]]
if {[um $farthest] > $reach_limit} {
  fail "$line, over $reach_limit um"
} else {
  pass "$line, within $reach_limit um"
}
puts [format "farthest logic cell from a spare, Manhattan: %s, %.2f um" [describe $farthest_wire_cell] \
    [um $farthest_wire]]

# Tied inputs and open outputs
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found "port [$bterm getName]"
    }
  }
  return $found
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set tied 0
set open 0
set faults 0
foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $kind_of $name] || [dict get $kind_of $name] eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $pin ni $scan_control_pins} {
      set source [expr {$net eq "NULL" ? {} : [drivers $net]}]
      if {[llength $source] != 1 || [string match "port *" [lindex $source 0]]
          || ![string match TIE* [[[lindex $source 0] getMaster] getName]]} {
        fail "spare input $name/$pin is not driven by a tie cell alone"
        incr faults
      } else {
        incr tied
      }
    } elseif {[$iterm isOutputSignal] && [dict get $kind_of $name] eq "logic"
              && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      if {$net ne "NULL" && [loads $net] > 0} {
        fail "spare output $name/$pin drives [loads $net] loads on net [$net getName]"
        incr faults
      } else {
        incr open
      }
    }
  }
}
if {$faults == 0} {
  pass "$tied spare inputs on tie cells, $open spare logic outputs open"
}

# Spare flops: clock, scan enable and chain
proc source_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [repeater [$iterm getInst]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_port [$input getNet]]
        }
      }
    }
  }
  return ""
}

proc reaches_chain {net} {
  if {[llength [lsearch -all -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_out*]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_chain [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A leaf that clocks flops alone, reached from the clk port through buffers and no clock gate
proc ungated_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && (![[[$iterm getInst] getMaster] isSequential]
        || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
      return 0
    }
  }
  return [expr {[source_port $net] eq "clk"}]
}

set flops 0
set faults 0
foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $kind_of $name] || [dict get $kind_of $name] ne "flop"} {
    continue
  }
  incr flops
  foreach pin {CLK SE QN} {
    set pin_net($pin) [[$inst findITerm $pin] getNet]
  }
  if {$pin_net(CLK) eq "NULL" || ![ungated_leaf $pin_net(CLK)]} {
    fail "spare flop $name is not clocked from an ungated clk leaf"
    incr faults
  }
  if {$pin_net(SE) eq "NULL" || [source_port $pin_net(SE)] ne "scan_en"} {
    fail "spare flop $name has a scan enable that does not come from scan_en"
    incr faults
  }
  if {$pin_net(QN) eq "NULL" || ![reaches_chain $pin_net(QN)]} {
    fail "spare flop $name reaches no scan input or scan_out from QN"
    incr faults
  }
}
if {$flops == 0} {
  fail "no spare flop"
} elseif {$faults == 0} {
  pass "$flops spare flops on ungated clk leaves, scan enable from scan_en, QN on a chain"
}

# Result
if {[llength $failures] > 0} {
  puts "check_spares: FAIL ([llength $failures])"
  exit 1
}
puts "check_spares: PASS"
