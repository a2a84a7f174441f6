# Timing of the hand-off set alone, one mode at one corner, as the chip's timing flow reads it

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_DIR)/$::env(TOP).v
link_design $::env(TOP)

# Constraints
# They are read between two markers, so that whatever the timer says while reading them stands apart.
puts "check_handoff_sdc: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check_handoff_sdc: read"
read_spef $::env(HANDOFF_DIR)/$::env(TOP).spef

# Gaps
# check_setup also names the ports without a budget and the registers behind them that only a set_max_delay
# bounds. Each name is given with its setup slack, or none where no constraint reaches it.
check_setup -verbose > $::env(CHECK_SETUP)
set report [open $::env(CHECK_SETUP)]
set kind ""
foreach line [split [read $report] \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count kind]} {
    puts "check_handoff_sdc: gap $count $kind"
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set objects [get_ports -quiet $name]
    if {![llength $objects]} {
      set objects [get_pins -quiet $name]
    }
    set slack none
    if {[llength $objects] == 1} {
      set value [get_property $objects slack_max]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        set slack [format %.4f $value]
      }
    }
    puts "check_handoff_sdc: gap_member {$kind} $name $slack"
  } elseif {[string trim $line] ne ""} {
    puts "check_handoff_sdc: setup_line $line"
  }
}
close $report

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
