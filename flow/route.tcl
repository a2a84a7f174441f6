source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold.tcl]

read_db $::env(PNR_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# Power of the workload
# A level that names a test of the ports has placement and repair price its power.
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
  price_workload_power $::env(POWER_TEST_VCD) $power_test_scope
}

set reports $::env(PNR_DIR)/reports

# Global route
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

# Repair on global routes
# The routes of the cells that repair changes are updated at the end of the edit session.
global_route -start_incremental
estimate_parasitics -global_routing
# Detailed routes come out longer than the global ones, so slew keeps a margin here.
repair_design -slew_margin $route_slew_margin
repair_timing -setup -skip_pin_swap
repair_hold -hold_margin $hold_margin

# Power recovery
# A level laid out for power gives the setup slack above route_recover_margin back, by smaller and slower cells,
# while the routes are still global.
if {[info exists route_recover_power]} {
  repair_timing -recover_power $route_recover_power -setup_margin $route_recover_margin
  repair_hold -hold_margin $hold_margin
}
if {[info exists slvt_limit_pct]} {
  keep_slvt_budget $slvt_limit_pct
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $reports/route_antennas.txt

# Checkpoint
# The database and DEF are written before extraction, which drops the router's patches.
set out $::env(PNR_DIR)
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

# Routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
foreach scene [get_scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew cap fanout} > $reports/route_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 > $reports/route_hold_$name.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
