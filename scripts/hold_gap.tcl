# Hold paths to named endpoints at one corner, in a session of that corner alone as sign-off times it, on a SPEF
# of choice (the flow's extraction or sign-off's)

foreach lib $::env(HOLD_GAP_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_GAP_ODB)
read_spef $::env(HOLD_GAP_SPEF)

# Constraints, with every clock propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

foreach endpoint $::env(HOLD_ENDPOINTS) {
  set pins [get_pins -quiet $endpoint/*]
  if {$pins eq ""} {
    error "hold_gap: no pins on $endpoint"
  }
  set path [find_timing_paths -path_delay min -to $pins]
  if {$path eq ""} {
    error "hold_gap: no hold path to $endpoint"
  }
  puts [format "hold_gap: %s %.2f ps" $endpoint [get_property $path slack]]
  puts "hold_gap: path to $endpoint"
  report_checks -path_delay min -to $pins -format full_clock_expanded -fields {cap slew input_pins nets} -digits 4
}
