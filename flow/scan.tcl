source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PNR_DIR)/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no cell $name in the libraries"
  }
  return $master
}

proc excluded {name} {
  foreach pattern $::scan_excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no scan_en net"
}

# Swap
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x\d+)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[excluded $name]} {
    incr kept
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    error "scan: flop $name is a $master_name, which has no scan twin"
  }

  # The scan twin has two more pins, so the flop is rebuilt under its own name rather than swapped in place.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [find_master [dict get $scan_flop_map $flop]_ASAP7_75t_$vt] $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept reset synchronizer flops left plain"
global_connect

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/scan.odb
write_def $out/scan.def
write_verilog $out/scan.v
