# Consensus terms of the reset bypass gates
# Synthesis builds a reset synchronizer's test-mode bypass (test_mode ? pin : synchronized) as an OA222 whose third
# term is the consensus of the other two: (!t | p) & (t | s) & (p | s). That term changes no value, but with
# test_mode held at 0 it leaves the raw reset an open arc through the gate, which the crossing check reads as a
# reset that bypasses its synchronizer. Each such gate becomes the OA22 of its first two terms.

proc input_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# The net that an inverter makes of another, or NULL
proc inverted {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [input_net [$driver getInst] A]
}

proc complements {first second} {
  return [expr {[inverted $first] eq $second || [inverted $second] eq $first}]
}

set block [ord::get_db_block]
set simpler [[ord::get_db] findMaster $reset_bypass_cell]
set rebuilt 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match OA222x* [[$inst getMaster] getName]]} {
    continue
  }
  set in_sync 0
  foreach pattern $reset_bypass_instances {
    if {[string match $pattern $name]} {
      set in_sync 1
    }
  }
  if {!$in_sync} {
    continue
  }
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    set net($pin) [input_net $inst $pin]
  }

  # The C term must take one literal from each of the others, whose remaining literals are complements.
  set consensus 0
  foreach {a keep_a} {A1 A2 A2 A1} {
    foreach {b keep_b} {B1 B2 B2 B1} {
      if {[lsort [list $net(C1) $net(C2)]] eq [lsort [list $net($keep_a) $net($keep_b)]]
          && [complements $net($a) $net($b)]} {
        set consensus 1
      }
    }
  }
  if {!$consensus} {
    error "reset gates: $name is an OA222 without a consensus term"
  }

  set gate [odb::dbInst_create $block $simpler [$inst getName]_oa22]
  foreach {pin from} {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {
    [$gate findITerm $pin] connect $net($from)
  }
  odb::dbInst_destroy $inst
  incr rebuilt
}
puts "reset gates: $rebuilt bypass gates lost their consensus term"
if {$rebuilt != $reset_bypass_expected} {
  error "reset gates: $rebuilt bypass gates rebuilt, $reset_bypass_expected expected"
}
