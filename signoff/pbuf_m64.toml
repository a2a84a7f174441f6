include = "signoff/pbuf_m64.limits.toml"
design = "grade/pbuf_m64.json"
patience = 2

# The level's own goal: the standard cells take no more power at the workload than release 1.1's (41.66 mW at SS).
# The 32 halves take about twice the SRAM power of release 1.1's 16 macros, so the total is reported, not bounded.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.66

[files]
synth = "build/m64/synth/pbuf.v"
def = "build/m64/pnr/final.def"
gds = "build/m64/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/m64/pbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/m64/pbuf_shift.sdc"]

# The kit's half-width SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Resets
# In test mode each reset synchronizer is bypassed by its pin, so the reset schemes hold in functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and reach the logic only through two-flop synchronizers, the ring reset through the ring node's alone"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets straight from their pins, and the tester holds them steady while it shifts"

# Ring clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.late_n*"]
reason = "the core's copy of the ring reset is the ring node's own synchronized reset, which changes only with ring_rst_n, through a two-flop synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.bank_mask*"]
reason = "the bank mask is quasi-static configuration, one two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request*"]
reason = "the snapshot request is a level held until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_clear*"]
reason = "the clear flag changes only as a request starts, and the core reads it only while the synchronized request is high"

# Core clock to ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_status.snapshot_acknowledge*"]
reason = "the acknowledge is a level held until the synchronized request falls"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_data*"]
reason = "the snapshot words are held from before the acknowledge rises until the request falls, and the ring node copies them only while the synchronized acknowledge is high"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are made after placement, and scan_out is tied low in the RTL"

# Hand-off views of the derivative, committed as text and built again from its final layout by make m64-handoff
[[rebuilt]]
committed = "views/m64/pbuf.lef"
built = "build/m64/handoff/pbuf.lef"

[[rebuilt]]
committed = "views/m64/pbuf_pins.txt"
built = "build/m64/handoff/pbuf_pins.txt"

[[rebuilt]]
committed = "views/m64/pbuf_*.lib"
built = "build/m64/handoff/pbuf_*.lib"

[[rebuilt]]
committed = "views/m64/pbuf_*.sdc"
built = "build/m64/handoff/pbuf_*.sdc"
