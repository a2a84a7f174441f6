# pbuf synthesis at the slow corner

set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# Libraries, macro last: the first file sets the time unit
read_liberty $env(SYNTH_LIBS)

# Cell choice
# The RVT libraries are read only for the cells that the wrappers instantiate and for the ports' driving cell. Every
# RVT cell is barred, so the logic maps to LVT, and the instantiated ones stay where they are (OUT-012 lists them).
set_dont_use [concat $env(DONT_USE) {*_ASAP7_75t_R}]

# Registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset synchronizers are built apart from the logic they feed. Merged into it, their test-mode bypass lost its own
# gate, and functional case analysis no longer kept the raw reset away from the datapath flops.
set_keep_hierarchy pbuf_reset_sync

# Each bank tile is built apart, so its lane merge stays in the tile. Flattened, the four tiles' lane registers met
# in one four-input gate beside the egress station, and three tiles' lanes crossed tile 3 to reach it.
set_keep_hierarchy pbuf_tile

# Design
read_rtl -top $env(TOP) -parameter DEFER_DEPTH=$env(DEFER_DEPTH) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

synthesize -effort high -stages $out/stages

# Results
report_results
report_results > $out/$env(TOP).results.txt
report_cell_usage > $out/$env(TOP).cells.txt
report_checks -path_count 4 > $out/$env(TOP).paths.txt
write_netlist -flat $out/$env(TOP).v
