# pbuf half-width memory derivative, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: scan shift off, reset synchronizers and clock gates in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Ingress, west edge
set ingress_in [get_ports {ing_valid* ing_last* ing_data*}]
set_input_delay {*}$core -max 355 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 355 [get_ports ing_ready*]
set_output_delay {*}$core -min 0 [get_ports ing_ready*]

# Egress, east edge
set egress_out [get_ports {egr_valid* egr_data*}]
set_output_delay {*}$core -max 355 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# Queue manager, north edge
set queue_in [get_ports {qm_free_valid* qm_free_row* qm_rd_valid* qm_rd_bank* qm_rd_row*}]
set queue_out [get_ports {qm_free_ready* qm_hdl_*}]
set_input_delay {*}$core -max 485 $queue_in
set_input_delay {*}$core -min 0 $queue_in
set_output_delay {*}$core -max 485 $queue_out
set_output_delay {*}$core -min 0 $queue_out

# Register ring, south edge
set ring_in [get_ports {ring_in_valid* ring_in_data*}]
set ring_out [get_ports {ring_out_valid* ring_out_data*}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports
# scan_en holds every scan flop on its data input here, so scan_in reaches no register and scan_out carries no
# function. We bound both like the resets, to one core cycle, and drop their hold check.
set_max_delay -ignore_clock_latency 888 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 888 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Clock domain crossings
# clk and ring_clk are asynchronous. Every path between them ends in a two-flop synchronizer, or in a held word
# whose load a synchronized handshake qualifies, so we bound the path to one core cycle and drop its hold check.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and reach only their reset synchronizers here, so we bound them
# like a crossing and drop their hold check.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
