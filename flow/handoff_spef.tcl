# Parasitics of the final layout for the chip, by OpenROAD's extraction with the kit's rules, as sign-off has them

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PNR_DIR)/final.def

# Via resistances
# The technology LEF gives the cut layers none. The kit's RC settings hold them in kohm, and the database in ohm.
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
  error "handoff_spef: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
