# Kit views at the slow and fast corners, for the stages from the clock tree on

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

# Router commands beyond OpenROAD's
source $::env(PNR_HOOKS)

# The SRAM has one view, which ends both lists, so it is read once. The slow views come first and link the design.
foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}
foreach lib $::env(LIBS_FAST) {
  if {$lib ni $::env(LIBS_SLOW)} {
    read_liberty $lib
  }
}

# Both modes at both corners
# The shift mode is timed as well, so that hold along the chains is repaired with the rest. The constraints are
# read again once the tree stands, because the port budgets then count from the registers' mean arrival.
proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  if {[llength [get_scenes]] < 4} {
    foreach mode {func shift} {
      define_scene ${mode}_slow -mode $mode -liberty $::env(LIBS_SLOW)
      define_scene ${mode}_fast -mode $mode -liberty $::env(LIBS_FAST)
    }
  }
  set_mode func
}
