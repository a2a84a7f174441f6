# Scan chain lengths, traced through the stitched netlist

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $::env(SCAN_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set chains 16

# Each step follows one net through buffers and inverters to the scan inputs and ports that it reaches.
proc reach {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
          }
        }
      }
    }
  }
  return $found
}

set out [open $::env(SCAN_LENGTHS) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan: no net on scan_in\[$chain\]"
  }
  set net [$scan_in getNet]
  set length 0
  set inverting 0
  set members [dict create]
  while {1} {
    set flops {}
    set ports {}
    foreach hit [reach $net] {
      lassign $hit kind object inverted
      if {$kind eq "flop"} {
        lappend flops [list $object $inverted]
      } elseif {$object eq "scan_out\[$chain\]"} {
        lappend ports $inverted
      }
    }
    if {[llength $flops] == 0 && [llength $ports] == 1} {
      set inverting [expr {$inverting ^ [lindex $ports 0]}]
      break
    }
    if {[llength $flops] != 1 || [llength $ports] != 0} {
      error "scan: chain $chain reaches [llength $flops] scan inputs and [llength $ports] of its own outputs after\
          $length flops"
    }
    lassign [lindex $flops 0] inst inverted
    if {[dict exists $members [$inst getName]]} {
      error "scan: chain $chain loops back to [$inst getName]"
    }
    dict set members [$inst getName] 1
    incr length
    set inverting [expr {$inverting ^ $inverted ^ 1}]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: [$inst getName] on chain $chain drives nothing"
    }
  }
  puts "scan: chain $chain has $length flops, [expr {$inverting ? "inverting" : "not inverting"}]"
  puts $out "+chain_length_$chain=$length"
  puts $out "+chain_inverting_$chain=$inverting"
}
close $out
