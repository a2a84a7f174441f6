# Scan chains by location, sourced by place.tcl after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock
set clock_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clock_of [string map {\\ {}} [get_full_name $cell]] $clock
  }
}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![dict exists $clock_of $plain] || [llength [dict get $clock_of $plain]] != 1} {
    error "scan: flop $plain is not clocked by exactly one of clk and ring_clk"
  }
  dict set domain $name [expr {[dict get $clock_of $plain] eq "ring_clk" ? "ring" : "core"}]
}

# Synchronizer pairs
# A first stage is stitched right before the flop that its output feeds, so no chain ends on it and its output
# reaches nothing outside its own synchronizer.
set follower [dict create]
set followed [dict create]
dict for {name kind} $domain {
  if {![string match $sync_first_stage_pattern [string map {\\ {}} $name]]} {
    continue
  }
  set first [$block findInst $name]
  set second {}
  set pending [list [[$first findITerm QN] getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend second [$inst getName]
      }
    }
  }
  if {[llength $second] != 1 || ![dict exists $domain [lindex $second 0]]} {
    error "scan: synchronizer stage $name does not feed exactly one scan flop"
  }
  dict set follower $name [lindex $second 0]
  dict set followed [lindex $second 0] $name
}

# Order along vertical stripes, up one stripe and down the next
set core_box [$block getCoreArea]
set stripe [expr {round($scan_stripe_width * $dbu)}]
foreach kind {core ring} {
  set units($kind) {}
}
dict for {name kind} $domain {
  if {[dict exists $followed $name]} {
    continue
  }
  set inst [$block findInst $name]
  set location [$inst getLocation]
  set column [expr {([lindex $location 0] - [$core_box xMin]) / $stripe}]
  set height [lindex $location 1]
  set key [expr {$column % 2 == 0 ? $height : -$height}]
  set members [list $name]
  if {[dict exists $follower $name]} {
    lappend members [dict get $follower $name]
  }
  lappend units($kind) [list $column $key $members]
}
foreach kind {core ring} {
  set units($kind) [lsort -integer -index 1 $units($kind)]
  set units($kind) [lsort -integer -index 0 $units($kind)]
}

# Chains 0 to 14 share the core flops evenly, chain 15 holds the ring flops.
set core_count [expr {[dict size $domain] - [llength [lsearch -all [dict values $domain] ring]]}]
set chains [dict create]
set chain 0
set filled 0
foreach unit $units(core) {
  if {$filled >= ($chain + 1) * double($core_count) / $scan_core_chains && $chain < $scan_core_chains - 1} {
    incr chain
  }
  foreach name [lindex $unit 2] {
    dict lappend chains $chain $name
    incr filled
  }
}
foreach unit $units(ring) {
  foreach name [lindex $unit 2] {
    dict lappend chains $scan_ring_chain $name
  }
}

# Stitch
# The chain ends on a buffer to its scan_out port, in place of the tie cell that the netlist has there.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port for chain $chain"
  }
  set previous [$scan_in getNet]
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set location [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$location xMin] [expr {max([$location yMin], [$core_box yMin])}]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $members] flops"
}
global_connect
