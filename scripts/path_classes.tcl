# Worst setup paths of a placed stage by class, in functional mode at the slow corner, on placement parasitics

source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(PATHS_STAGE)
read_db $::env(PNR_DIR)/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Classes by the names at the ends of a path, first match wins
set classes {
  {clock gating}        {*}           {*u_icg.gate/* *_icg.gate/*}
  {SRAM read}           {*u_sram.macro/* *u_sram.half_?/*} {*}
  {SRAM input}          {*}           {*u_sram.macro/* *u_sram.half_?/*}
  {queue-manager input} {qm_*}        {*}
  {ingress input}       {ing_*}       {*}
  {ring input}          {ring_*}      {*}
  {port output}         {*}           {ing_ready* egr_* qm_* ring_out*}
  {scan output}         {*}           {scan_out*}
  {bank-choice loop}    {u_alloc.*}   {u_alloc.*}
  {grant}               {u_alloc.*}   {*}
  {ingress station}     {*}           {u_ingress_station*}
  {request station}     {*}           {u_request_station*}
  {egress station}      {*}           {u_egress_station*}
  {egress lane}         {*}           {u_egress.*}
  {other}               {*}           {*}
}

proc class_of {from to} {
  foreach {name from_patterns to_patterns} $::classes {
    set from_match 0
    foreach pattern $from_patterns {
      if {[string match $pattern $from]} {
        set from_match 1
      }
    }
    set to_match 0
    foreach pattern $to_patterns {
      if {[string match $pattern $to]} {
        set to_match 1
      }
    }
    if {$from_match && $to_match} {
      return $name
    }
  }
}

# One path for each failing endpoint
set scene [lindex [get_scenes] 0]
foreach candidate [get_scenes] {
  if {[$candidate name] eq "func_slow"} {
    set scene $candidate
  }
}
set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK)]
set worst [dict create]
set count [dict create]
set tns [dict create]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $from $to]
  dict incr count $class
  dict set tns $class [expr {([dict exists $tns $class] ? [dict get $tns $class] : 0.0) + min(0.0, $slack)}]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $from $to]
  }
}

puts [format "paths: %s stage, endpoints under %s ps in func at the slow corner" $stage $::env(PATHS_SLACK)]
puts [format "%-20s %9s %10s %6s  %s" class worst tns ends "worst path"]
foreach {name from_patterns to_patterns} $classes {
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slack from to
    puts [format "%-20s %9.1f %10.1f %6d  %s -> %s" $name $slack [dict get $tns $name] [dict get $count $name] $from $to]
  }
}
