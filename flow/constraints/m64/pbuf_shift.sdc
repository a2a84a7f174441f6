# pbuf half-width memory derivative, scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: scan enabled, reset synchronizers bypassed, clock gates forced open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core ports and chains 0 to 14
set core_in [get_ports {ing_valid* ing_last* ing_data* qm_free_valid* qm_free_row* qm_rd_valid* qm_rd_bank* qm_rd_row* \
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {ing_ready* egr_valid* egr_data* qm_free_ready* qm_hdl_* \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ring ports and chain 15
set ring_in [get_ports {ring_in_valid* ring_in_data* scan_in[15]}]
set ring_out [get_ports {ring_out_valid* ring_out_data* scan_out[15]}]
set_input_delay {*}$ring -max 3000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Clock domain crossings
# The two shift clocks come from separate tester channels and no chain mixes them, so the functional crossings keep
# the bound that they have in functional mode, and lose their hold check.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# The tester holds both resets steady while it shifts. test_mode takes them straight from their pins to the flops,
# and the ring reset also enters the core clock through its synchronizer, so we bound them like a crossing and drop
# their hold check.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
