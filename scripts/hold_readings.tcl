# Hold slack at named endpoints on the flow's final database and extraction, in the functional mode at SS and FF,
# as the flow's own final report reads them

source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

# The scenes stand before the parasitics are read, so that every scene gets them, and the port budgets are read again
# on the extracted wires, as the final stage does.
read_db $::env(PNR_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
# HOLD_SPEF names another extraction of the same layout, such as sign-off's, in place of the flow's.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  read_spef $::env(PNR_DIR)/final.spef
}
read_constraints

foreach endpoint $::env(HOLD_ENDPOINTS) {
  foreach scene {func_slow func_fast} {
    set pins [get_pins -quiet $endpoint/*]
    if {$pins eq ""} {
      error "hold_readings: no pins on $endpoint"
    }
    set path [find_timing_paths -path_delay min -to $pins -scenes $scene]
    if {$path eq ""} {
      error "hold_readings: no hold path to $endpoint in $scene"
    }
    puts [format "hold_readings: %s %s %.2f ps" $scene $endpoint [get_property $path slack]]
    if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS)} {
      puts "hold_readings: path to $endpoint in $scene"
      report_checks -path_delay min -to $pins -scenes $scene -format full_clock_expanded -fields {cap slew input_pins nets} \
          -digits 4
    }
  }
}
