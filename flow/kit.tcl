# Kit views at the slow corner

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

foreach lib $::env(LIBS_SLOW) {
  read_liberty $lib
}

# Router commands beyond OpenROAD's
source $::env(PNR_HOOKS)
