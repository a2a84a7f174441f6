# Chuzhou-PBUF sign-off limits for the 1.25 GHz grade laid out again for power and area, a drop-in for release 1.2 in the same outline

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

# static drop per rail at the slow corner; each SRAM is 2 mW at one access per cycle of 1.125 GHz, so 2.23 mW at 1.25 GHz
[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.23

# signals up to M7, grid up to the chip's M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8              # one core cycle

# clocks by mode; the ring and scan shift keep their clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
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

# port budgets by interface, the same in ps as the 1.125 GHz grade, because the chip's wires to the
# ports do not get faster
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

# throughput and latency from the sustained workload; the bench gives Gb/s at 0.888 ns, so the grade's
# figures scale them to 0.8 ns (640 Gb/s each way at four cells a cycle)
[[goal]]
figure = "bench_stall_ppm"
max = 999

[[goal]]
figure = "write_gbps_1g25"
value = "bench_write_gbps * 0.888 / 0.8"
min = 639.3

[[goal]]
figure = "read_gbps_1g25"
value = "bench_read_gbps * 0.888 / 0.8"
min = 639.3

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

# the outline of release 1.0, so the chip's floorplan takes the grade unchanged
[[goal]]
figure = "die_area_um2"
max = 66800
