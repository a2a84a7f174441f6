# Via resistances for the router's extraction
# The technology LEF gives the cut layers none, so the router's own extraction leaves the vias out. The hand-off
# extraction and sign-off take them from the kit's RC settings, in kohm there and in ohm in the database. On release
# 1.5's layout the missing vias put the flow's hold at FF up to 4.3 ps above sign-off's (run m64_hold_gap).
proc set_via_resistances {} {
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  set vias 0
  foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      [[ord::get_db_tech] findLayer $via] setResistance [format %g [expr {$kohm * 1000}]]
      incr vias
    }
  }
  close $settings
  if {!$vias} {
    error "extraction: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  puts "extraction: $vias cut layers take the kit's via resistance"
}
