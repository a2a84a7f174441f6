source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extraction.tcl]

read_db $::env(PNR_DIR)/eco.odb
if {[info exists signoff_vias] && $signoff_vias} {
  set_via_resistances
}
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set reports $::env(PNR_DIR)/reports
set out $::env(PNR_DIR)

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Router's check of the finished layout
drt::check_drc -output_file $reports/final_drc.rpt

# Final netlist, DEF and database
# They are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

# Parasitics and routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
# The port budgets count from a register whose clock arrival lies nearest the mean, chosen when the constraints
# are read, so they are read again on the extracted wires, as sign-off reads them. Chosen before extraction, that
# register put the flow's hold at FF 2.9 ps under sign-off's on release 1.4's layout.
read_constraints
foreach scene [get_scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 10 > $reports/final_hold_$name.txt
}
report_clock_skew > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_tns > $reports/final_summary.txt
report_wns >> $reports/final_summary.txt
report_wns -min >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# GDS
# KLayout merges the kit's cell layouts into the DEF's wiring, with the platform's layer map. The SRAM has no
# layout in the kit and stays an empty cell.
set cell_gds [lmap vt {L R SL} {file join $::env(PLATFORM_DIR) gds asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz -rd tech=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]] -rd cells=[join $cell_gds] \
  -rd def=$out/final.def -rd empty=$gds_empty_cells -rd gds=$out/final.gds \
  -r [file join [file dirname [info script]] gds_merge.py] >@ stdout 2>@ stderr
