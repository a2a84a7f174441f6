# Chuzhou-PBUF sign-off limits for ECO 2 on release 1.1, the same as the block's

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

# static drop per rail at the slow corner, each SRAM at 2 mW
[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0

# signals up to M7, grid up to the chip's M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888            # one core cycle

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_stall_ppm"
max = 999

[[goal]]
figure = "bench_write_gbps"
min = 575.4

[[goal]]
figure = "bench_read_gbps"
min = 575.4

[[goal]]
figure = "bench_read_latency_max_cycles"
max = 6

[[goal]]
figure = "read_latency_spread_cycles"
value = "bench_read_latency_max_cycles - bench_read_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_handle_latency_max_cycles"
max = 4

[[goal]]
figure = "handle_latency_spread_cycles"
value = "bench_handle_latency_max_cycles - bench_handle_latency_min_cycles"
max = 0

# outline at RTL freeze: 46% starting utilization of the frozen netlist gives 365.0 x 183.0 um
[[goal]]
figure = "die_area_um2"
max = 66800
