set flow [file join [file dirname [info script]] .. flow]
source [file join $flow scenes.tcl]
source [file join $flow settings.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

proc eco_fail {message} {
  puts "eco1: FAIL $message"
  exit 1
}

# The core's copy of the ring reset
# Its first stage samples the ring_rst_n pin in release 1.0. It now takes the ring node's own reset, inverted, which
# the netlist already carries as the output of an inverter on that reset, so no cell is added or moved.
set first_stage [$block findInst {u_ring_reset_core.chain[0].first_stage}]
if {$first_stage eq "NULL"} {
  eco_fail "no instance u_ring_reset_core.chain\[0\].first_stage"
}
set data_pin [$first_stage findITerm D]
set pin_net [$data_pin getNet]

# The ring node's reset leaves the ring synchronizer through its test-mode bypass, the one cell of u_ring_reset whose
# output goes outside it.
set ring_reset_nets {}
foreach inst [$block getInsts] {
  if {![string match {u_ring_reset.*} [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![string match {u_ring_reset.*} [[$load getInst] getName]]} {
        lappend ring_reset_nets $net
        break
      }
    }
  }
}
if {[llength $ring_reset_nets] != 1} {
  eco_fail "[llength $ring_reset_nets] nets leave u_ring_reset, one expected"
}
set ring_reset_net [lindex $ring_reset_nets 0]

# Its inverted copy
set inverted_nets {}
foreach load [$ring_reset_net getITerms] {
  set inst [$load getInst]
  if {[string match {INV*} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend inverted_nets [$iterm getNet]
      }
    }
  }
}
if {[llength $inverted_nets] != 1} {
  eco_fail "[llength $inverted_nets] inverters on [$ring_reset_net getName], one expected"
}
set inverted_net [lindex $inverted_nets 0]
puts "eco1: [$first_stage getName] D moves from [$pin_net getName] to [$inverted_net getName],\
  the inverse of the ring reset [$ring_reset_net getName]"

# Rewire, and route the two nets again
# Only the nets whose pins changed lose their wires, so every other wire stays where it is. The 1.0 route of the pin
# net reaches the synchronizer on M4 and M5, so the change needs M2 to M5 and keeps both nets there. M6 and up,
# which carry the grid and the long bus wires, stay as they are.
set eco_layers M2-M5
global_route -start_incremental
$data_pin disconnect
$data_pin connect $inverted_net
foreach net [list $pin_net $inverted_net] {
  hold_net_layers [$net getName] $eco_layers
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
global_connect
check_placement
drt::check_drc -output_file $reports/final_drc.rpt

# Final netlist, DEF and database
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# Parasitics and routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
foreach scene [get_scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 > $reports/final_hold_$name.txt
}
report_checks -to [get_pins {u_ring_reset_core.chain\[0\].first_stage/D}] -path_delay max -format full_clock_expanded > $reports/eco1_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns

# GDS, as for release 1.0
set cell_gds [lmap vt {L R SL} {file join $::env(PLATFORM_DIR) gds asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]] -rd cells=[join $cell_gds] \
  -rd def=$out/final.def -rd empty=$gds_empty_cells -rd gds=$out/final.gds \
  -r [file join $flow gds_merge.py] >@ stdout 2>@ stderr
