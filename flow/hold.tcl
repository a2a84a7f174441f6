# Hold repair
# A level that names hold_cells repairs hold with the kit's delay cells alone. Every other step leaves them out,
# and the plain buffers are barred while hold is repaired, so that one delay cell stands where a chain of
# buffers would.
proc repair_hold {args} {
  global hold_cells dont_use_cells hold_repair_options
  if {[info exists hold_repair_options]} {
    lappend args {*}$hold_repair_options
  }
  if {![info exists hold_cells]} {
    repair_timing -hold {*}$args
    return
  }
  set_dont_use [get_lib_cells BUF*]
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  unset_dont_use [get_lib_cells BUF*]
  set_dont_use $dont_use_cells
  set_dont_use $hold_cells
}
