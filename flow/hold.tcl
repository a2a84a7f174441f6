# Hold repair
# A level that names hold_cells repairs hold with the kit's delay cells alone. Every other step leaves them out,
# and the plain buffers are barred while hold is repaired, so that one delay cell stands where a chain of
# buffers would.
# A level that sets hold_misses_only pads only the ends that miss the margin.
proc repair_hold {args} {
  global hold_cells dont_use_cells hold_misses_only
  set repair {repair_timing -hold}
  if {[info exists hold_misses_only] && $hold_misses_only} {
    set repair repair_hold_misses
  }
  if {![info exists hold_cells]} {
    {*}$repair {*}$args
    return
  }
  set_dont_use [get_lib_cells BUF*]
  unset_dont_use $hold_cells
  {*}$repair {*}$args
  unset_dont_use [get_lib_cells BUF*]
  set_dont_use $dont_use_cells
  set_dont_use $hold_cells
}
