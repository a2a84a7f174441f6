# Clock arrival at every sink of both trees at the slow corner, one line a pin

read_db $::env(CHECK_LAYOUT)
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Sinks: flop and clock gate CLK pins and SRAM clk pins, late and rising
set lines {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    lappend lines [format "%s %s %s %.2f" [get_full_name $pin] $clock [get_property $cell ref_name] \
        [get_property $pin arrival_max_rise]]
  }
}
if {[llength $lines] == 0} {
  puts "clock_sinks: FAIL, no clock sink in $::env(CHECK_LAYOUT)"
  exit 1
}

set out [open $::env(CLOCK_SINKS_OUT).new w]
puts $out "# Clock sinks of $::env(CHECK_LAYOUT) at the slow corner, parasitics from $::env(CHECK_SPEF)\
    (pin, clock, cell, arrival in ps)"
foreach line [lsort $lines] {
  puts $out $line
}
close $out
file rename -force $::env(CLOCK_SINKS_OUT).new $::env(CLOCK_SINKS_OUT)
puts "clock_sinks: [llength $lines] sinks in $::env(CLOCK_SINKS_OUT)"
