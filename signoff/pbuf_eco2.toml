include = "signoff/pbuf_eco2.limits.toml"
design = "eco/pbuf_eco2.json"
patience = 2

# The level's own goal: the standard cells take at most 1% more power at the workload than release 1.1's 41.66 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 42.08

# The level's synthesized netlist is the patched layout netlist, proved equal to the changed RTL.
[files]
synth = "build/eco2/pnr/patch.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# ECO 2 keeps release 1.1's ports, pins, outline, placement and clock tree. Excepted are the new flops, the spare
# clusters and the 99 gates that drove the ring node's changed response bits before and that the ECO swept. The
# routed rounds may also mend an SRAM lead by its buffer's size; on the released layout none needed it.
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO with spare cells on release 1.1's final layout"
except = [
  "spare_*",
  "u_tile_*.deferral_flag*", "u_status.deferral*", "u_ring_node.snapshot_deferrals*",
  "u_status.snapshot_data[65]$_DFFE_PP_", "u_status.snapshot_data[66]$_DFFE_PP_", "u_status.snapshot_data[67]$_DFFE_PP_",
  "u_status.snapshot_data[68]$_DFFE_PP_", "u_status.snapshot_data[69]$_DFFE_PP_", "u_status.snapshot_data[70]$_DFFE_PP_",
  "u_status.snapshot_data[71]$_DFFE_PP_", "u_status.snapshot_data[72]$_DFFE_PP_", "u_status.snapshot_data[73]$_DFFE_PP_",
  "u_status.snapshot_data[74]$_DFFE_PP_", "u_status.snapshot_data[75]$_DFFE_PP_", "u_status.snapshot_data[76]$_DFFE_PP_",
  "u_status.snapshot_data[77]$_DFFE_PP_", "u_status.snapshot_data[78]$_DFFE_PP_", "u_status.snapshot_data[79]$_DFFE_PP_",
  "u_status.snapshot_data[80]$_DFFE_PP_", "u_status.snapshot_data[81]$_DFFE_PP_", "u_status.snapshot_data[82]$_DFFE_PP_",
  "u_status.snapshot_data[83]$_DFFE_PP_", "u_status.snapshot_data[84]$_DFFE_PP_", "u_status.snapshot_data[85]$_DFFE_PP_",
  "u_status.snapshot_data[86]$_DFFE_PP_", "u_status.snapshot_data[87]$_DFFE_PP_", "u_status.snapshot_data[88]$_DFFE_PP_",
  "u_status.snapshot_data[89]$_DFFE_PP_", "u_status.snapshot_data[90]$_DFFE_PP_", "u_status.snapshot_data[91]$_DFFE_PP_",
  "u_status.snapshot_data[92]$_DFFE_PP_", "u_status.snapshot_data[93]$_DFFE_PP_", "u_status.snapshot_data[94]$_DFFE_PP_",
  "u_status.snapshot_data[95]$_DFFE_PP_", "u_status.snapshot_data[96]$_DFFE_PP_",
  "_14871_", "_14874_", "_14878_", "_14879_", "_14880_", "_14881_", "_14882_", "_14883_",
  "_14884_", "_15995_", "_15996_", "_15997_", "_16243_", "_16244_", "_16245_", "_16249_",
  "_16250_", "_16252_", "_16253_", "_16254_", "_16255_", "_16256_", "_16257_", "_16258_",
  "_16259_", "_16260_", "_16261_", "_16262_", "_16263_", "_16264_", "_16265_", "_16266_",
  "_16267_", "_16268_", "_16269_", "_16270_", "_16271_", "_16272_", "_16273_", "_16274_",
  "_16275_", "_16276_", "_16277_", "_16278_", "_16279_", "_16280_", "_16281_", "_16282_",
  "_16283_", "_16284_", "_16285_", "_16286_", "_16287_", "_16288_", "_16289_", "_16290_",
  "_16291_", "_16292_", "_16293_", "_16294_", "_16295_", "_16296_", "_16297_", "_16298_",
  "_16299_", "_16300_", "_16301_", "_16302_", "_16303_", "_16304_", "_16305_", "_16306_",
  "_16307_", "_16308_", "_16309_", "_16310_", "_16311_", "_16312_", "_16313_", "_16314_",
  "_16315_", "_16316_", "_16317_", "_16318_", "_16319_", "_16320_", "_16321_", "_16322_",
  "_16323_", "_16324_", "_16325_", "_16326_", "_16327_", "_16328_", "_16329_", "_16330_",
  "_16341_", "_16342_", "_16344_",
]

# Goals from the plan's estimate (doc/plan.rst, Release 1.6), and for the nets rerouted from the trial route of the
# ECO, which rerouted 1,932 nets
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 2100

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/pbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pbuf_shift.sdc"]

# The kit's SRAM, simulated by the project's model, which writes plainly
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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

# Hand-off views of ECO 2, committed as text and built again from its final layout by make eco2-handoff
[[rebuilt]]
committed = "views/eco2/pbuf.lef"
built = "build/eco2/handoff/pbuf.lef"

[[rebuilt]]
committed = "views/eco2/pbuf_pins.txt"
built = "build/eco2/handoff/pbuf_pins.txt"

[[rebuilt]]
committed = "views/eco2/pbuf_*.lib"
built = "build/eco2/handoff/pbuf_*.lib"

[[rebuilt]]
committed = "views/eco2/pbuf_*.sdc"
built = "build/eco2/handoff/pbuf_*.sdc"
