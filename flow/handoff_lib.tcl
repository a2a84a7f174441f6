set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
foreach lib $::env([dict get {SS LIBS_SLOW TT LIBS_TYPICAL FF LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/final.odb
read_spef $::env(HANDOFF_MODEL_SPEF)

# The port budgets count from the mean clock arrival on the extracted wires, so parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(TOP)_${mode}_$corner -cell_name $::env(TOP) $::env(HANDOFF_LIB)
