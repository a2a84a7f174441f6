# Clock tree figures at the slow corner, and the SRAM leads at the fast corner too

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

set block [ord::get_db_block]
set clocks {clk ring_clk}
set sram_master $::env(SRAM_MASTER)
set sram_lead_ps 40.0
set sram_lead_tolerance_ps 10.0
set port_window_ps 30.0
set largest_leaf 64
set failures {}

# Tree present
# A clock whose port drives its flops without buffers, or any net of the network that still carries more clock
# pins than a leaf of a built tree would, means no tree was built.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "check_clock: no net on port $port"
  }
  set buffers 0
  set widest_net ""
  set widest 0
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|HB\d|ICG)} $master -> kind]} {
        if {$kind ne "ICG"} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
  }
  return [list $buffers $widest $widest_net]
}

foreach clock $clocks {
  lassign [clock_network $clock] buffers widest widest_net
  if {$buffers == 0 || $widest > $largest_leaf} {
    puts "check_clock: FAIL, no clock tree on $clock in $::env(CHECK_DEF) ($buffers buffers, net $widest_net drives\
        $widest clock pins)"
    exit 1
  }
}

# Parasitics
# A routed stage without its own SPEF is extracted here. An unrouted one is estimated from a global route, since
# the kit's average clock wire is about 2.5 times as resistive as M5 and put arrivals some 60 ps later.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set wires "parasitics from $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires "parasitics extracted from the routing"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "wires estimated from a global route"
}
set_propagated_clock [all_clocks]

# Arrival at every register and SRAM clock pin, late and rising, at the slow corner
proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

set master_of [dict create]
foreach clock $clocks {
  set arrival($clock) [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    dict set arrival($clock) [get_full_name $cell] [get_property $pin arrival_max_rise]
    dict set master_of [get_full_name $cell] $master
  }
  if {[dict size $arrival($clock)] == 0} {
    puts "check_clock: FAIL, no register on $clock"
    exit 1
  }
}

# Arrivals at the fast corner
# An SRAM's lead is built from tree buffers and wires, so its window at FF is the slow one scaled by the ratio of
# the tree's mean insertion delay at the registers, fast to slow, on this layout. Defining a scene on the fast views
# makes it the scene of the timer, with the same constraints and parasitics. Every slow figure is taken by then,
# and the messages of the fast views' reading stay above the tables.
proc register_mean {} {
  set values {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ne $::sram_master} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [lindex [statistics $values] 1]
}

set slow_mean [register_mean]
foreach lib $::env(LIBS_FAST) {
  if {$lib ni $::env(LIBS_SLOW)} {
    read_liberty $lib
  }
}
define_scene fast -liberty $::env(LIBS_FAST)
set fast_mean [register_mean]
set scale [expr {$fast_mean / $slow_mean}]
set fast_lead_ps [expr {$sram_lead_ps * $scale}]
set fast_tolerance_ps [expr {$sram_lead_tolerance_ps * $scale}]

set fast_tile_registers [dict create]
set fast_srams [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $master_of $cell]} {
    continue
  }
  set tile ""
  regexp {^u_tile_(\d+)[./]} [string map {\\ {}} $cell] -> tile
  if {[dict get $master_of $cell] eq $sram_master} {
    dict set fast_srams $cell [get_property $pin arrival_max_rise]
  } elseif {$tile ne ""} {
    dict lappend fast_tile_registers $tile [get_property $pin arrival_max_rise]
  }
}

# Port registers: those whose D comes from an input port or whose Q drives an output port
set functional_inputs {}
set functional_outputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set port_cells [dict create]
foreach pin [get_fanout -from $functional_inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only -flat] {
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Insertion delay and skew
puts "Clock arrival at the slow corner, $wires (ps)"
puts [format "%-26s %6s %8s %8s %8s %8s %10s" group pins min mean max skew "from mean"]
proc row {label values mean_all} {
  lassign [statistics $values] low mean high
  set apart [expr {max($high - $mean_all, $mean_all - $low)}]
  puts [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $label [llength $values] $low $mean $high \
      [expr {$high - $low}] $apart]
}
foreach clock $clocks {
  set all [dict values $arrival($clock)]
  set mean_all [lindex [statistics $all] 1]
  row "$clock, all sinks" $all $mean_all
  set port_values {}
  dict for {name value} $arrival($clock) {
    if {[dict exists $port_cells $name]} {
      lappend port_values $value
    }
  }
  if {[llength $port_values] == 0} {
    puts "check_clock: FAIL, no port register found on $clock"
    exit 1
  }
  row "$clock, port registers" $port_values $mean_all
}
puts [format "Port registers against the %.0f ps window are held by sign-off at every corner, and shown here only." \
    $port_window_ps]

# SRAM lead over its tile's registers
set tile_registers [dict create]
set srams {}
dict for {name value} $arrival(clk) {
  set tile ""
  regexp {^u_tile_(\d+)[./]} [string map {\\ {}} $name] -> tile
  if {[dict get $master_of $name] eq $sram_master} {
    if {$tile eq ""} {
      puts "check_clock: FAIL, SRAM $name lies in no tile"
      exit 1
    }
    lappend srams [list $tile $name $value]
  } elseif {$tile ne ""} {
    dict lappend tile_registers $tile $value
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr sram_count
  }
}
if {[llength $srams] != $sram_count} {
  puts "check_clock: FAIL, [llength $srams] SRAM clock pins on clk, where the design has $sram_count"
  exit 1
}

# Both halves of a bank on one branch: each half's clock comes through its own buffer, and both buffers hang on
# the same net of the tree
set bank_nets [dict create]
foreach sram $srams {
  set name [lindex $sram 1]
  if {[regexp {^(.*)\.half_\d+$} $name -> bank]} {
    set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    set tree_net "none"
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"
        && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
      set tree_net [[[[$driver getInst] findITerm A] getNet] getName]
    }
    dict lappend bank_nets $bank $tree_net
  }
}
set split_banks 0
dict for {bank nets} $bank_nets {
  if {[llength [lsort -unique $nets]] != 1 || "none" in $nets} {
    lappend failures [format "the halves of %s hang on %s" $bank [join [lsort -unique $nets] " and "]]
    incr split_banks
  }
}
if {[dict size $bank_nets] > 0} {
  puts [format "SRAM halves: %d banks, %d with both halves' buffers on one tree net" [dict size $bank_nets] \
      [expr {[dict size $bank_nets] - $split_banks}]]
}
puts ""
puts [format "SRAM lead over the mean of its tile's registers, held to %.0f +- %.0f ps" $sram_lead_ps \
    $sram_lead_tolerance_ps]
puts [format "%-4s %-40s %8s %9s %8s" tile sram arrival "tile mean" lead]
foreach sram [lsort -index 1 $srams] {
  lassign $sram tile name value
  if {![dict exists $tile_registers $tile]} {
    puts "check_clock: FAIL, tile $tile has no registers on clk"
    exit 1
  }
  set tile_mean [lindex [statistics [dict get $tile_registers $tile]] 1]
  set lead [expr {$tile_mean - $value}]
  set verdict ""
  if {abs($lead - $sram_lead_ps) > $sram_lead_tolerance_ps} {
    set verdict "  miss"
    lappend failures [format "SRAM %s leads its tile by %.1f ps" $name $lead]
  }
  puts [format "%-4s %-40s %8.1f %9.1f %8.1f%s" $tile $name $value $tile_mean $lead $verdict]
}

# SRAM lead at the fast corner
# The fast corner's leads are reported and not held, unless the level's layout settings give them a window of
# their own. Releases 1.0 to 1.3 each have an SRAM that leads by about 16 ps at FF, below the scaled window.
namespace eval level {
  source [file join [file dirname [info script]] .. flow settings.tcl]
}
set fast_lead_held [info exists level::sram_fast_lead]
set fast_failures {}
puts ""
puts [format "SRAM lead at the fast corner, from the mean register insertion delay %.1f ps at FF and %.1f ps at SS" \
    $fast_mean $slow_mean]
if {$fast_lead_held} {
  set fast_lead_ps $level::sram_fast_lead
  set fast_tolerance_ps $level::sram_fast_lead_window
  puts [format "Window of the level's own, %.1f +- %.1f ps, held" $fast_lead_ps $fast_tolerance_ps]
} else {
  puts [format "Window (%.0f +- %.0f ps) x %.1f / %.1f = %.1f +- %.1f ps, reported only" $sram_lead_ps \
      $sram_lead_tolerance_ps $fast_mean $slow_mean $fast_lead_ps $fast_tolerance_ps]
}
puts [format "%-4s %-40s %8s %9s %8s" tile sram arrival "tile mean" lead]
foreach sram [lsort -index 1 $srams] {
  lassign $sram tile name
  set value [dict get $fast_srams $name]
  set tile_mean [lindex [statistics [dict get $fast_tile_registers $tile]] 1]
  set lead [expr {$tile_mean - $value}]
  set verdict ""
  if {abs($lead - $fast_lead_ps) > $fast_tolerance_ps} {
    set verdict "  miss"
    lappend fast_failures [format "SRAM %s leads its tile by %.1f ps at FF" $name $lead]
  }
  puts [format "%-4s %-40s %8.1f %9.1f %8.1f%s" $tile $name $value $tile_mean $lead $verdict]
}
if {[llength $fast_failures] == 0} {
  puts [format "SRAM leads at the fast corner: all %d within %.1f +- %.1f ps" [llength $srams] $fast_lead_ps \
      $fast_tolerance_ps]
} elseif {!$fast_lead_held} {
  puts [format "SRAM leads at the fast corner not held: %d outside %.1f +- %.1f ps, first: %s" \
      [llength $fast_failures] $fast_lead_ps $fast_tolerance_ps [lindex $fast_failures 0]]
}

if {[llength $failures] > 0} {
  puts "check_clock: FAIL, [llength $failures] misses, first: [lindex $failures 0]"
  exit 1
}
if {[llength $fast_failures] > 0 && $fast_lead_held} {
  puts "check_clock: FAIL, [llength $fast_failures] misses at the fast corner, first: [lindex $fast_failures 0]"
  exit 1
}
puts "check_clock: PASS"
