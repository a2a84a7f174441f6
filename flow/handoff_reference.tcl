# Figures for the choice of the hand-off SDC's reference registers, one mode at one corner
# The session reads the hand-off netlist, SPEF and one corner's Liberty, as the chip's timing flow would, with the
# mode's SDC as first written. It writes, one line each:
#   arrival CLOCK PIN EARLY LATE   the clock arrival (ps) at each rising-edge register's clock pin; clock gates and
#                                  macros are no registers of the tree and are left out
#   worst CHECK KIND CLOCK SLACK   the worst setup (max) or hold (min) slack (ps) of the paths from the inputs whose
#                                  delay counts from CLOCK's reference register (in), to the outputs that do (out),
#                                  and of every other path (other, with CLOCK -)
# flow/handoff_reference.py reads them.

foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REFERENCE_NETLIST)
link_design $::env(TOP)
read_sdc $::env(REFERENCE_SDC)
read_spef $::env(REFERENCE_SPEF)

set out [open $::env(REFERENCE_FIGURES) w]

# Ports whose delays count from a reference register, by clock, as the SDC writes them
set channel [open $::env(REFERENCE_SDC)]
set referenced [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin .*\[get_ports \{(\S+)\}\]$} \
      $line -> direction clock port]} {
    dict set referenced $direction $clock $port 1
  }
}
close $channel
if {![dict exists $referenced input]} {
  error "handoff_reference: $::env(REFERENCE_SDC) counts no input delay from a reference register"
}

# Clock arrivals
foreach clock [dict keys [dict get $referenced input]] {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_memory] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "handoff_reference: no clock arrival at [get_full_name $pin]"
    }
    puts $out "arrival $clock [get_full_name $pin] $early $late"
    incr count
  }
  if {$count == 0} {
    error "handoff_reference: no register on $clock"
  }
}

# Worst slacks by kind of path
proc worst {check args} {
  set slack ""
  foreach end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [expr {[$end slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
set all_ports {}
foreach direction {input output} {
  set flag [dict get {input -from output -to} $direction]
  set kind [dict get {input in output out} $direction]
  if {![dict exists $referenced $direction]} {
    continue
  }
  dict for {clock ports} [dict get $referenced $direction] {
    set objects [get_ports [dict keys $ports]]
    lappend all_ports $flag $objects
    foreach check {max min} {
      set slack [worst $check $flag $objects]
      if {$slack ne ""} {
        puts $out "worst $check $kind $clock $slack"
      }
    }
  }
}
foreach {flag objects} $all_ports {
  set_false_path $flag $objects
}
foreach check {max min} {
  set slack [worst $check]
  if {$slack eq ""} {
    error "handoff_reference: no $check path outside the referenced ports"
  }
  puts $out "worst $check other - $slack"
}
close $out
puts "handoff_reference: done"
