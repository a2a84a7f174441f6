# Chuzhou-PBUF

Chuzhou-PBUF is one slice of the shared packet buffer of a 6.4 Tb/s cut-through switch. It takes 128-bit cells
from four ingress ports, stores each in one of 16 single-port SRAM banks (256 x 128, `fakeram_256x128`), returns
the cell's handle (bank and row) to the queue manager two cycles after it was accepted, and reads cells back to
four egress ports six cycles after a read request. It is one block `pbuf` of about 44,800 cells with
`DEFER_DEPTH` = 3 in the ASAP7 kit, in two speed grades with the same outline, pins and cycle behaviour, and a
square derivative of the base grade:

| Grade | Release | `clk` | Throughput each way | Sign-off level |
|---|---|---|---|---|
| base | 1.0, and 1.1 (ECO 1 on its layout) | 1.125 GHz (0.888 ns) | 576 Gb/s | `pbuf`, `pbuf_eco1` |
| 1.25 GHz | 1.2 | 1.25 GHz (0.8 ns) | 640 Gb/s | `pbuf_1g25` |
| 1.25 GHz, laid out for power | 1.3 | 1.25 GHz (0.8 ns) | 640 Gb/s | `pbuf_1g25_lp` |
| square derivative | 1.4 | 1.125 GHz (0.888 ns) | 576 Gb/s | `pbuf_sq` |

A register ring at 200 MHz passes through both. Release 1.1 changes one connection of release 1.0's layout: the
core's copy of the ring reset comes from the ring node's own synchronizer. Release 1.2 is release 1.1's function
laid out again for 0.8 ns, with SLVT cells on the paths that need them, and a drop-in for it: the chip changes
its clock and nothing in its floorplan. Release 1.3 is release 1.2 laid out again for power and area, with a clock
gate on each tile lane's output register and the reset bypasses as kit cells in the RTL, and a drop-in for release
1.2: the chip changes its views and nothing in its floorplan or clocks. Release 1.4 takes release 1.3's RTL, less
a dead register of the core reset synchronizer, at the base grade's clock into a square outline of the same area
(258.3 x 258.1 um) for a chip that tiles its slices in a square array: a new footprint, pin positions and views, with
the same pin names, clocks, modes and port budgets.

![Floorplan with the bus stations](runs/pbuf_plan.png)

The placed block of run signoff_rel3, whose placement releases 1.0 and 1.1 share (365.0 x 182.8 um). Ingress pins
are on the west edge, egress on the east, the queue manager on the north and the ring, clocks and scan on the
south. The SRAMs stand in eight columns of two, and the hatched square is the keep-out of the chip's process and
voltage monitor, which only M6 and M7 cross. The coloured boxes are the bus stations and the egress lanes'
registers, each lane in its own quarter of the height. Releases 1.2 and 1.3 keep the same stations and boxes. The
routed blocks are drawn in full in `runs/pbuf_routed_rel3.png`, `runs/pbuf_routed_1g25.png` and
`runs/pbuf_routed_1g25_lp.png`, and release 1.4's square block in `runs/pbuf_routed_sq.png`, with its floorplan
candidates placed in `runs/pbuf_sq_candidate_a.png` and `runs/pbuf_sq_candidate_b.png`.

## Targets and results

The figures are from run signoff_rel8: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit 00a6114, which signed off release 1.0 (`pbuf`), ECO 1 (`pbuf_eco1`), the 1.25 GHz grade (`pbuf_1g25`),
the grade laid out for power (`pbuf_1g25_lp`) and the square derivative (`pbuf_sq`). Releases 1.0 to 1.3 rebuilt
in it to the layouts of run signoff_rel7, whose figures they repeat. Release 1.0's own figures are release 1.1's but where the column
says otherwise. Bench figures are the workload run's. Figures that rest on the SRAM's typical-only Liberty view are
estimates.

| Target | Specification | Release 1.1 (1.125 GHz) | Release 1.2 (1.25 GHz) | Release 1.3 (1.25 GHz, for power) | Release 1.4 (square, 1.125 GHz) | Run |
|---|---|---|---|---|---|---|
| Clock, functional mode | 0.888 ns, and 0.8 ns for the grade; SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | +29.8 ps at SS (+142 ps at TT, +201 ps at FF) | +12.0 ps at SS (+94.9 ps at TT, +138.4 ps at FF) | +10.8 ps at SS (+93.4 ps at TT, +137.8 ps at FF) | +17.2 ps at SS (+133.6 ps at TT, +194.9 ps at FF) | signoff_rel7, signoff_rel8 |
| Hold | 8 ps uncertainty, at SS, TT and FF | +2.49 ps worst (FF), +22.7 ps at SS (1.0: +2.54 ps) | +3.3 ps worst (FF), +21.4 ps at SS | +2.08 ps worst (FF), +14.1 ps at SS | +2.89 ps worst (FF), +11.5 ps at SS | signoff_rel7, signoff_rel8 |
| Hold buffers | (none set) | 3,210 | 4,606 | 1,112, at most 3,210 (release 1.1's) | 740, none at an SRAM input, at most 3,210 | signoff_rel7, g25_port_clocks, check-hold-buffers |
| Scan shift mode | 100 MHz on both clocks | +210 ps at SS, hold +2.49 ps at FF | +153.4 ps at SS, hold +3.3 ps at FF | +173.5 ps at SS, hold +2.08 ps at FF | +259.4 ps at SS, hold +2.89 ps at FF | signoff_rel7, signoff_rel8 |
| Port budgets | ingress and egress 355 ps, queue manager 485 ps, ring 2 ns, the same in both grades | in the SDC, held by sign-off's sdc and slack checks; port skew 19.4 ps | the same; port skew 31.9 ps | the same; port skew 30.1 ps | the same; port skew 23.6 ps | signoff_rel7, signoff_rel8 |
| Slew, capacitance | 320 ps with the SDC's limits | no pin over, worst slew 246 ps | no pin over, worst slew 231 ps | no pin over, worst slew 235 ps | no pin over | signoff_rel7, signoff_rel8 |
| Static IR drop | 3% per rail; SRAMs at 2 mW, 2.23 mW for the grade | 1.49% (9.4 mV) (estimate) | 1.39% (8.8 mV) (estimate) | 1.40% (8.8 mV) (estimate) | 0.94% (5.9 mV) (estimate) | signoff_rel7, signoff_rel8 |
| Outline | 2:1, at most 66,800 um2, the same for the grade | 365.0 x 182.8 um, 66,716 um2 | the same outline, pins, pin order and M8/M9 straps | the same outline, pins, pin order and M8/M9 straps | 258.282 x 258.120 um, 66,668 um2, square within one row; new pins and views | signoff_rel7, signoff_rel8, check-pin-match, sq-check-pin-plan |
| Starting utilization | 46% | 46.3% in the fixed outline | 46.3% | 46.3% | 46.2% in the fixed outline | make check-layout, 1g25-check-layout, 1g25-lp-check-layout, sq-check-floorplan |
| SLVT share | at most 28% of cells | 0% | 6.9% | 9.4% | 0% | check-vt |
| Size | about 50,000 cells, `DEFER_DEPTH` 1 to 3 | 44,462 at synthesis, 55,422 placed | 44,811 at synthesis, 58,175 placed | 44,851 at synthesis, 55,469 placed | 44,967 at synthesis, 53,919 placed | signoff_rel7, signoff_rel8 |
| Stall rate | below 1 in 1,000 cycles | 0 ppm (bench), 0 ppm (cycle model, 200,000 cycles) | 0 ppm | 0 ppm | 0 ppm | workload, model |
| Throughput | 576 Gb/s each way (limit 575.4), 640 Gb/s for the grade (limit 639.3) | 576.58 Gb/s write and read | 640.0 Gb/s write and read (the bench's 576.58 at 0.8 ns) | 640.0 Gb/s write and read | 576.58 Gb/s write and read | workload |
| Read latency | fixed, at most 6 cycles | 6 (min and max) | 6 (min and max) | 6 (min and max) | 6 (min and max) | workload |
| Handle latency | fixed, at most 4 cycles | 2 (min and max) | 2 (min and max) | 2 (min and max) | 2 (min and max) | workload |
| Bank-choice loop | closes in one cycle | one register to register cycle, met in slack | the same | the same | the same | signoff_rel7, signoff_rel8 |
| Keep-out | a tenth of the outline at W/3, no cells, no routing below M6 | 10.03% of the die, clean on the placed and the routed layouts | the same | the same | the same rule on the square: 10.06% of the die, clean on the placed and routed layouts | check-layout, check-layout-final, sq-check-floorplan |
| Bus plan | placed stations and layers match | all rules met | same stations and budgets, all rules met | same stations and budgets, one more repeater allowed on an ingress hop; all rules met | planned again for the square floorplan; all rules met, 455 of 700 nets over the keep-out, 535 of 680 over the busiest macro | check-layout, 1g25-check-layout, sq-check-layout |
| SRAM clock lead | 40 +- 10 ps ahead of its tile | 30.3 to 49.0 ps | 34.6 to 48.1 ps, mended at the routed ECO | 36.3 to 47.0 ps at SS, one mended at the routed ECO; at FF 16.0 to 29.4 ps against 24.0 +- 6.0 (reported) | 32.9 to 48.0 ps at SS and 19.8 to 28.5 ps at FF, held in both windows (FF 24 +- 6 ps); one mended at the routed ECO | check-clock, g25_sram_leads, sq-check-clock-must-fail |
| Power | at the workload, SS | 125.1 mW, 83.5 of it the SRAMs (estimate) | 139.3 mW, 92.5 of it the SRAMs (estimate) | 134.97 mW, 92.5 of it the SRAMs (estimate), goal at most 135.5 mW | 115.82 mW, 83.4 of it the SRAMs (estimate), goal at most 125.1 mW | signoff_rel7, signoff_rel8 |
| DRC, LVS | no class beyond a stock block's | DRC 0 beyond stock, router 0, LVS passed | the same | the same | the same | signoff_rel7, signoff_rel8 |
| ECO 1 | metal only, pins, outline and clock tree kept | 0 cells added, resized, moved or removed, 2 nets rerouted on M2 to M5 | (not an ECO) | (not an ECO) | (not an ECO) | signoff_rel7, signoff_rel8 (frozen) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bus plan match the signed-off layout | rebuilt 10 of 10 | rebuilt 10 of 10, models from the hand-off SPEF; the SDC gives sign-off's worst slacks within 0.41 ps | rebuilt 10 of 10, models from the hand-off SPEF | rebuilt 10 of 10, models from the hand-off SPEF | signoff_rel7, signoff_rel8, handoff_reference |

## Release 1.3 against releases 1.1 and 1.2

Release 1.3 is release 1.2's function laid out again for power. Its levers, each with the run that measured it,
are in `doc/plan.rst` (Release 1.3, the grade laid out for power). Power is sign-off's per-cell report at the
workload (SS), split by what each cell does, in run signoff_rel7, which gave release 1.2 the figures of signoff_rel6;
the SRAMs count their view's own power plus the limits' 2.23 mW each.

| Power (mW) | Release 1.2 | Release 1.3 | Change |
|---|---|---|---|
| SRAMs | 92.52 | 92.50 | -0.02 |
| clock tree and clock gates | 5.37 | 4.57 | -0.80 |
| registers | 19.51 | 16.72 | -2.79 |
| combinational logic, hold buffers apart | 20.75 | 21.01 | +0.26 |
| hold buffers | 1.19 | 0.17 | -1.02 |
| total | 139.34 | 134.97 | -4.37 |
| of it leakage | 2.88 | 2.90 | +0.02 |
| standard cells (total less SRAMs) | 46.82 | 42.47 | -4.35 |

The other figures come from the project's own reports on the final layouts, which `make 1g25-lp-own-checks` and
`make 1g25-lp-compare` run in `make signoff` (run signoff_rel7).

| Figure | Release 1.1 | Release 1.2 | Release 1.3 | Report |
|---|---|---|---|---|
| hold buffers | 3,210 | 4,606 | 1,112 (goal at most 3,210) | `check-hold-buffers`, `hold-buffers-report` |
| of them on input port paths, SRAM inputs, scan, between registers | 2,113, 27, 62, 1,008 | 2,560, 83, 71, 1,892 | 838, 3, 12, 259 | the same |
| placed standard cells | 55,422 | 58,175 | 55,469 | `area-report` |
| their area (um2) | 9,744.9 | 9,863.7 | 9,528.1 | `area-report` |
| starting utilization in the fixed outline | 46.3% | 46.3% | 46.3% | the floorplan stage |
| `clk` tree buffers, levels, wire | 859, 10, 38.8 mm | 925, 8, 38.6 mm | 996, 9, 38.2 mm | `clock-tree-report` |
| insertion at SS, mean (min to max) (ps) | 343.2 (319.2 to 381.3) | 343.2 (307.9 to 403.7) | 349.8 (316.4 to 382.5) | `clock-tree-report` |
| skew at SS, all registers and central 98% (ps) | 62.1, 41.7 | 95.8, 70.7 | 66.1, 50.9 | `clock-tree-report` |
| insertion and skew at FF (ps) | 204.2, 36.3 | 210.3, 56.3 | 210.2, 46.4 | `clock-tree-report` |

The skews count the input port registers, which the tree stage clocks about 20 ps ahead of the mean on purpose.

## Release 1.4 against releases 1.1 and 1.3

Release 1.4 is release 1.3's RTL at release 1.1's clock in the square outline. Its floorplan study, pin plan, bus
plan and clock plan are in `doc/plan.rst` (Release 1.4, the square derivative) and `doc/bus_plan_sq.rst`, and its
two floorplan candidates in `runs/sq_candidate_a.rst` and `runs/sq_candidate_b.rst`. Power is sign-off's per-cell
report at the workload (SS) by its own groups, in runs signoff_rel7 (releases 1.1 and 1.3) and signoff_rel8
(release 1.4); the SRAMs count their view's own power plus the limits' 2 mW each (2.23 mW at 1.25 GHz). Release 1.3
runs at 0.8 ns, so its figures are not at the same clock.

| Power (mW) | Release 1.1 | Release 1.3 | Release 1.4 |
|---|---|---|---|
| SRAMs | 83.46 | 92.51 | 83.37 |
| clock tree and clock gates | 4.58 | 4.57 | 4.42 |
| registers | 17.63 | 16.72 | 14.26 |
| combinational logic with the hold buffers | 19.46 | 21.18 | 13.78 |
| total (goal for release 1.4: at most 125.1) | 125.12 | 134.97 | 115.82 |
| of it leakage | 2.67 | 2.90 | 2.61 |
| standard cells (total less SRAMs) | 41.66 | 42.47 | 32.46 |

The other figures come from the project's own reports on the final layouts and from sign-off's report, which `make
sq-own-checks` and `make sq-compare` run in `make signoff`.

| Figure | Release 1.1 | Release 1.3 | Release 1.4 | Report |
|---|---|---|---|---|
| hold buffers | 3,210 | 1,112 | 740 (goal at most 3,210) | `check-hold-buffers` |
| of them on input port paths, SRAM inputs, scan, between registers | 2,113, 27, 62, 1,008 | 838, 3, 12, 259 | 657, 0, 12, 71 | the same |
| placed standard cells | 55,422 | 55,469 | 53,919 | `area-report` |
| their area (um2) | 9,744.9 | 9,528.1 | 9,394.1 | `area-report` |
| wire length (signal) | 1,164,741 um | 1,184,787 um | 913,873 um | sign-off's report |
| `clk` tree buffers, levels, wire | 859, 10, 38.8 mm | 996, 9, 38.2 mm | 982, 10, 35.7 mm | `clock-tree-report` |
| insertion at SS, mean (min to max) (ps) | 343.2 (319.2 to 381.3) | 349.8 (316.4 to 382.5) | 341.8 (313.9 to 357.4) | `clock-tree-report` |
| skew at SS, all registers and central 98% (ps) | 62.1, 41.7 | 66.1, 50.9 | 43.6, 35.2 | `clock-tree-report` |
| insertion and skew at FF (ps) | 204.2, 36.3 | 210.2, 46.4 | 211.0, 33.4 | `clock-tree-report` |
| worst setup at SS, TT, FF (ps) | +29.8, +142.4, +201.4 | +10.8, +93.4, +137.8 | +17.2, +133.6, +194.9 | sign-off's slack check |
| worst hold at SS, TT, FF (ps) | +22.7, +10.1, +2.49 | +14.1, +10.0, +2.08 | +11.5, +7.35, +2.89 | sign-off's slack check |

Most of release 1.4's saving against release 1.1 is in the logic (5.7 mW), where its wire is 22% shorter: the square
puts the tiles nearer the middle, and the lane registers of all four tiles meet east of the keep-out, nearest their
SRAMs. Repair prices the workload's power, as in release 1.3, and keeps to LVT cells. The lane gates and SDFHx2
station flops of release 1.3 take the registers 3.4 mW under release 1.1's. The shares of each cause were not
measured apart.

## Status

All five configurations are signed off: the sign-off command passes each, and every own check passed on each
layout. Run signoff_rel8 gave

    SIGNOFF PASS pbuf_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf_1g25_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

and `make signoff` printed no error. `signoff/pending` is empty: nothing is open. The record is
`runs/signoff_rel8.rst`, the figures are in `runs/signoff.csv`, and release 1.4's floorplan study is in
`runs/sq_candidate_a.rst` and `runs/sq_candidate_b.rst`. Releases 1.0 to 1.3 rebuilt to their GDS hashes in that run.

CI (`make ci`) passed on a clean clone of commit 3d0a159, which holds this run's records, in 9 minutes (25 passed,
0 failed), as it had on commit 6a802b0 before the release run (11 minutes), with release 1.4's
lock, design and bench checks, the lane gate's proof and its must-fail run, its flow to placement with sign-off's
early check, its floorplan and bus-plan checks with their must-fail inputs and its clock tree netlist proved equal
to the RTL.

Closed in release 1.4:

| Item | Before (release 1.3) | After (release 1.4) | Record |
|---|---|---|---|
| square derivative | none | `pbuf_sq` passes the sign-off command and every own check in a 258.3 x 258.1 um outline | `runs/signoff_rel8.rst` |
| floorplan | one stack of strips and tiles, fitted to the 2:1 outline | two macro rows with a middle band, channels sized from each tile's cell area and checked for rows and fill; two candidates laid out, the one that met the bus plan chosen | `runs/sq_candidate_a.rst`, `runs/sq_candidate_b.rst` |
| pin plan | release 1.0's pins | each interface on its edge in bit order, checked on the abstract (`make sq-check-pin-plan`, with a pin on the wrong edge as must-fail) | `doc/plan.rst`, release 1.4 |
| bus plan | the 2:1 plan | planned again: stations, hops, repeaters, lane registers east of the keep-out, M6 budgets over the keep-out and each macro crossing, with three must-fail faults | `doc/bus_plan_sq.rst` |
| SRAM leads at FF | stated against a scaled window; tile 1 bank 1 at 16.0 ps | held at 24 +- 6 ps at FF and 40 +- 10 ps at SS by the clock tree stage and the routed ECO together, and by `make check-clock` with a must-fail copy: 19.8 to 28.5 ps at FF | review F1, S4 |
| lane gate | compared with release 1.2's tile by random simulation | proved equal by induction (held zero on the gated tile, then the miter of both tiles), the first draft failing it (`make sq-check-tile-gate-proof`) | `runs/tile_gate_proof.rst`, review F2 |
| core reset synchronizer | a late register and its AOI22 read only by assertions | gone; the assertions read `reset_synced` one edge back; 15,961 registers | review F3 |
| power | release 1.1: 125.12 mW at 0.888 ns | 115.82 mW by sign-off, goal at most 125.1 mW | `runs/signoff_rel8.rst` |
| hold buffers | release 1.3: 1,112 | 740, none at an SRAM input, goal at most 3,210 | `make check-hold-buffers` |
| plan review | none | F1 to F3, S1 to S4 and W1 to W12 in `doc/design_review.rst` | `doc/design_review.rst` |

Closed in release 1.3:

| Item | Before (release 1.2) | After (release 1.3) | Record |
|---|---|---|---|
| power at the workload | 139.3 mW by sign-off, 46.8 mW of it the standard cells | 134.97 mW by sign-off, 42.47 mW of it the standard cells; goal at most 135.5 mW | `runs/lp_baseline.rst`, `runs/lp_p1.rst`, `runs/lp_p4.rst` |
| hold buffers | 4,606, RVT buffers in chains | 1,112 delay cells and buffers, goal at most 3,210 (`make check-hold-buffers`) | `runs/lp_a1.rst`, `runs/lp_a3.rst` |
| lane output registers | 2,048 flops loading zeros in most cycles | one clock gate a lane, equal to release 1.2's tile in every compared cycle (`make check-tile-gate`, with the first draft as must-fail) | `runs/lp_a1.rst`, review V1 and V2 |
| reset bypass gate | rebuilt by a floorplan step from synthesis's gate | an instantiated kit AOI22 in `pbuf_reset_sync`, kept through synthesis; crossings pass and the floorplan edits no gate | `doc/plan.rst`, release 1.3 |
| clock tree | unbounded; 95.8 ps of spread at the registers | held to 40 ps at the tree stage with clusters of 32 | `runs/lp_a5.rst` |
| SRAM leads at FF | not measured | `make check-clock` states each at FF against the SS window scaled by the tree's FF/SS insertion ratio | `scripts/check_clock.tcl` |
| CI's netlist | proved at placement only | the power level's clock tree netlist, with its second stitch, is proved too (`make 1g25-lp-equiv-cts`) | `scripts/ci_steps.sh` |
| plan review of release 1.3 | none | V1 to V12 in `doc/design_review.rst`, each with its fix and covering run | `doc/design_review.rst` |

Closed in release 1.2:

| Item | Before | After | Record |
|---|---|---|---|
| 1.25 GHz grade | none | `pbuf_1g25` passes the sign-off command and every own check in release 1.0's outline, pins, pin order and straps | `runs/signoff_rel6.rst` |
| baseline at 0.8 ns | release 1.0's flow missed by 43.2 ps at the clock tree, all at SRAM inputs | SLVT repair within a 25% budget, 6.9% used | `runs/g25_baseline.rst`, `runs/g25_slvt.rst` |
| input port hold | about 800 port hold chains, a lever never tried | input port registers on clock buffers of their own, ahead of the mean; a third as many hold endpoints padded on the global routes | `runs/g25_port_clocks.rst` |
| scan chain end with functional loads | the second stitch could cut them off their signal | they return to the old chain end's output; equivalence of the final netlist passes | `runs/g25_scan_restitch.rst` |
| ring reset bypass gate | a redundant consensus term opened `ring_rst_n` to the ring node in the grade | the grade's floorplan removes the term, crossings pass | `runs/g25_reset_gate.rst` |
| SRAM clock leads | two of tile 1's SRAMs at 25.0 and 52.1 ps on the routed wires (signoff_rel5) | the routed ECO measures every lead on its extraction and resizes or moves the buffer of one outside 40 +- 9 ps: 34.6 to 48.1 ps | `runs/g25_sram_leads.rst` |
| bus plan on the grade's placement | one guide of a tile 0 lane net over the keep-out failed the check (signoff_rel5); it was a scan hop that placement's repair had hung behind an inverter | the check takes a repeater whose loads are all SI pins for a scan link; a must-fail copy with an added M6 guide fails and names the net | `runs/g25_bus_plan_scan.rst` |
| hand-off SDC's reference registers | the grade's functional setup at SS 2.30 ps off sign-off (signoff_rel5), where the check allows 1 ps | the grade's SDC takes, for each clock, the register whose slacks at SS, TT and FF come nearest each corner's own; within 0.41 ps | `runs/handoff_reference.rst` |
| ECO 1's frozen goals | no bound on resized cells | `cells_resized` held to 0 | `signoff/pbuf_eco1.toml` |
| run records' paths | three records named a cache folder | every path is relative to `build/` | `runs/gds_dates.rst` and two more |
| grade's timing models | (release 1.1: the router's extraction) | written from the hand-off SPEF, the extraction that sign-off times; against the sign-off timer at most 1.12 ps optimistic | `runs/signoff_rel6.rst` |
| plan review of the grade | none | G1 to G9 in `doc/design_review.rst`, each with its fix and covering run | `doc/design_review.rst` |

Known weaknesses, not covered by a failing check:
- Release 1.3's power is 0.53 mW under its goal by sign-off. The project's estimate, by which the attempts were
  judged, read 0.41% under sign-off on run lp_p2's layout, most of it in the SRAM pins' switching, which the
  estimate counts only while their data is known.
- The lane gate's proof (`make sq-check-tile-gate-proof`) proves the tiles' equality for group 0 in make, and
  groups 1 to 3 only in one run outside make, on the argument that the group changes one constant that both tiles
  compare alike. The SRAMs are cut to a shared free read word, and scan shift through stitched chains, the netlist
  and the clock gate's enable timing are outside the proof. Release 1.3 is still judged by the random tile
  comparison (`make check-tile-gate`); the proof's tile sources are the same.
- Release 1.3's core reset synchronizer keeps a late register and its AOI22 bypass, whose output only the RTL's
  assertions read. Release 1.4 removes them; release 1.3 stays as released.
- At FF the SRAM leads of releases 1.2 and 1.3 are stated, not held: tile 1 bank 0 of release 1.2 (15.8 ps) and tile 1
  bank 1 of release 1.3 (16.0 ps) lead by less than the scaled window. Release 1.4 holds its leads at FF; its window
  of 24 +- 6 ps rests on its own layout's hold slacks at the SRAM inputs (the first would need a cell below 8.9 ps).
- Release 1.4's lane registers and merge gates stand where placement put them, east of the keep-out, and no region
  holds them there; the bus-plan check fails a layout that moves them out. The read stage into them, up to 242 um
  with up to 11 repeaters on a lane select's tree, is held by sign-off's timing alone (129 ps of slack or more), not
  by the bus plan's repeater rule.
- Release 1.4's request fan-out met the bus plan's repeater allowance in the chosen floorplan and missed it by one
  repeater on four short paths in the other candidate, so a new placement can miss it.
- The flow's own final report of release 1.4 reads -0.06 ps of hold at FF on one queue-manager input, where
  sign-off's extraction reads +2.89 ps for the block.
- Release 1.3's ingress launch hops may hold one repeater more than the bus plan's rule gives, because of its SDFHx2
  launch flops; one wire of 173 um uses four.
- The grade's worst setup at SS is +12.0 ps (release 1.2) and +10.8 ps (release 1.3), on queue manager inputs whose
  registers sit behind hold cells. The routed ECO aims at 10 ps by the router's extraction.
- A sub-tree of their own for the input port registers was not tried. With delay cells their hold needs 838 of
  release 1.3's 1,112 hold cells.
- No metastability figure exists for the kit's flip-flops, so the synchronizers' MTBF at 0.8 ns is not computed
  (review G8).
- Release 1.2's ring reset bypass gate is still rebuilt by a step of its floorplan, which expects exactly one such
  gate. Release 1.3 has the gate in its RTL.
- Release 1.1's models are still written from the router's extraction (4.9% more wire capacitance than sign-off's);
  only the grade's come from the hand-off SPEF.
- Releases 1.0 and 1.1 keep the SDC writer's own reference register, so that their committed views stay as
  released, and their hand-off SDC check passes with 5 fs to spare under its 1 ps bound (functional setup at SS
  30.77 against sign-off's 29.78 ps). The grades' chosen registers serve the worst paths of their layouts: a path
  within about 1.7 ps of the worst could read up to that much off a corner's own register, and the check judges only
  the worst setup and hold of each mode and corner.
- The bus-plan check reads the placed design and its global-route guides, so it was not run on ECO 1's routed
  layout. The ECO keeps release 1.0's placement, which the frozen check holds.
- Release 1.0 power-up sequences that released `rst_n` within 15 ns of the fall of `ring_rst_n` leave the
  packet-open bits unknown in releases 1.1 to 1.3 (review E3). No bench run drives the old sequence.
- On the hop from tile 0's strips into tile 1, lanes 1 and 2 cross tile 1's west column in bands that reach into
  the neighbouring quarters. The bus-plan check holds the lane boxes and tile 0's guides, not these bands.
- CI proves the clock tree netlists of releases 1.3 and 1.4, after their second scan stitch, but for releases 1.0
  and 1.2 it still ends at placement. Sign-off's equivalence check of every final netlist and `make scan-sim` cover them in `make
  signoff`.
- The RTL assertions on handle latency and queue occupancy fail in a simulation that starts from random state before
  the reset has acted. The bench does not drive that, and netlists carry no assertions.
- The protocol models leave out the bank mask, lane conflicts, resets and the other three groups (see
  `doc/model_check.rst`).
- Power and IR drop rest on the SRAM's typical-only view and the specified SRAM power.

## Releases

| | Release 1.0 (base) | Release 1.1 (ECO 1) | Release 1.2 (1.25 GHz grade) | Release 1.3 (1.25 GHz, for power) | Release 1.4 (square derivative) |
|---|---|---|---|---|---|
| Commit | b136068 first; rebuilt exactly from 288bb29 and 00a6114 | 4b20b84; rebuilt exactly from 288bb29 and 00a6114 | 5578591; rebuilt exactly from 288bb29 and 00a6114 | 288bb29 (first signed off in full); rebuilt exactly from 00a6114 | 00a6114 (first signed off in full) |
| Sign-off configuration | `signoff/pbuf.toml` | `signoff/pbuf_eco1.toml`, frozen on 1.0's final DEF | `signoff/pbuf_1g25.toml` | `signoff/pbuf_1g25_lp.toml` | `signoff/pbuf_sq.toml` |
| Built by | `make final handoff` | `make eco1 eco1-handoff`, from 1.0's final database | `make 1g25 1g25-handoff` | `make 1g25-lp 1g25-lp-handoff` | `make sq sq-handoff` |
| RTL and bench | `rtl/`, `tb/` | the same with `eco/pbuf_eco1.patch`, applied to a copy in `build/eco1/src` | release 1.1's copy, with the grade's SDCs (`flow/constraints/1g25/`) and settings (`flow/settings_1g25.tcl`) | release 1.2's copy with `grade/pbuf_1g25_lp.patch`, applied to a copy in `build/1g25_lp/src`, its SDCs (`flow/constraints/1g25_lp/`) and settings (`flow/settings_1g25_lp.tcl`) | release 1.3's copy with `grade/pbuf_sq.patch`, applied to a copy in `build/sq/src`, its SDCs (`flow/constraints/sq/`), settings (`flow/settings_sq.tcl`) and floorplan and placement scripts (`flow/floorplan_sq.tcl`, `flow/place_sq.tcl`) |
| Committed views | `views/` | `views/eco1/` | `views/1g25/` | `views/1g25_lp/` | `views/sq/` |
| GDS SHA-256 | `9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7` | `7f7faa33edc4f89aab3a5ebdb7c889367919ae13bb464724fa2541b914c8b996` | `4e8402ce509e00803eaab3f54fb7d5533c2d6db089a8d1a8895306f0d127e9af` | `e6c9f3b796c2192b9f9538e2db58c779d69423f363a3bc06458493bf125c8824` | `d1140bfa5c9ac162fa4f9e6239c8fd7f7a3bc881e95125327515f066ff47b971` |

Release 1.0 was first released as commit b136068, whose GDS, with the write time in its dates, had SHA-256
`bba17d23b233fc7d3300c63c6716acc4591f50b596de076f3e70fd27406798d3`. That hash belongs to that one build. The GDS is
now written with zero dates, and the same layout gives `9e632067...` in every build. Releases 1.0, 1.1 and 1.2
rebuilt to their hashes in run signoff_rel7, and releases 1.0 to 1.3 in run signoff_rel8, after every flow change
that releases 1.2 to 1.4 brought, because each change is either named only by a level's own settings or leaves the
other layouts' content as it was.

The grades' LEFs, pin orders and supply straps equal release 1.0's (`make 1g25-pin-match` and `make
1g25-lp-pin-match`, which also fail on a copy with one pin moved). Their timing models and SDCs are their own, at
0.8 ns. What the chip must provide and may assume is in `doc/integration.rst`, whose last sections give what it
changes for the grade, its clock and nothing in the floorplan, for release 1.3, its views and test patterns and
nothing in the floorplan or clocks, and for release 1.4, the footprint, pin positions, views, the monitor's place in
the slice and a slice pitch of 259.2 um or another multiple of 21.6 um that keeps the chip's M8 and M9 straps
continuous, and nothing in its clocks or budgets. Release 1.4's pins keep release 1.0's names, directions and
layers and are checked on its abstract by `make sq-check-pin-plan`. `signoff/pending` is empty.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, synthesis and the flow through placement, the
equivalence check of the placed netlist against the RTL, sign-off's early check on the placed DEF, the checks of
the placed design against the floorplan, scan and bus-plan targets, sign-off's lock, design and bench checks of
ECO 1's patched sources, and for the 1.25 GHz grade its lock, design and bench checks, its flow to placement and
sign-off's early check on its placed DEF. For release 1.3 it runs the same, then the clock tree stage with the
second scan stitch and the equivalence check of that netlist, and the tile comparison with its must-fail run. For
release 1.4 it runs its lock, design and bench checks, the lane gate's proof with its must-fail run, its flow to
placement with sign-off's early check, its floorplan and bus-plan checks with their must-fail inputs, and the
clock tree stage with the equivalence check of that netlist. The four levels' lanes run side by side after the base
flow. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in the simulator |
| `make synth` | synthesis at the slow corner into `build/synth/pbuf.v` |
| `make place`, `make final` | the layout to placement, or through clock tree, routing, ECO, fill and GDS |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make handoff` | the hand-off views of the final layout in `build/handoff/` (`make handoff-views` copies the text views to `views/`) |
| `make pictures` | the floorplan picture with the bus stations, and the routed block in full |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make own-checks`, `make check-layout` | the project's own checks listed below |
| `make eco1`, `make eco1-handoff` | ECO 1 on release 1.0's final database into `build/eco1/pnr`, with the patched RTL synthesized again, and its hand-off views in `build/eco1/handoff` |
| `make eco1-sim`, `make eco1-reason` | the patched bench's runs on release 1.1 and release 1.0's runs one by one, and run ring_glitch on release 1.0's RTL, which must fail |
| `make eco1-own-checks`, `make eco1-check-layout` | the own checks below on ECO 1's layout |
| `make 1g25`, `make 1g25-handoff` | the 1.25 GHz grade from release 1.1's patched sources to GDS into `build/1g25/pnr`, and its hand-off views in `build/1g25/handoff` (`make 1g25-handoff-views` copies them to `views/1g25/`) |
| `make 1g25-sim`, `make 1g25-place`, `make 1g25-stage-STAGE`, `make 1g25-paths` | the grade's bench at 0.8 ns, its flow to placement or to one stage, and the worst setup path of each path class of a placed stage |
| `make 1g25-own-checks`, `make 1g25-check-layout`, `make 1g25-pin-match` | the own checks below on the grade's layout, and its pins against release 1.0's |
| `make 1g25-lp`, `make 1g25-lp-handoff`, `make 1g25-lp-sim` | release 1.3 from release 1.2's sources with its patch to GDS into `build/1g25_lp/pnr`, its hand-off views (`make 1g25-lp-handoff-views` copies them to `views/1g25_lp/`), and the release 1.1 bench on its RTL |
| `make 1g25-lp-own-checks`, `make 1g25-lp-check-layout`, `make 1g25-lp-pin-match`, `make 1g25-lp-compare` | the own checks on release 1.3's layout with its own below, its pins against release 1.0's, and the same reports on releases 1.1 and 1.2 |
| `make 1g25-lp-power LP_POWER_STAGE=STAGE` | the workload's power estimate of one stage of release 1.3 (place, cts, route, eco or final) |
| `make sq`, `make sq-handoff`, `make sq-sim` | release 1.4 from release 1.3's sources with its patch to GDS into `build/sq/pnr`, its hand-off views (`make sq-handoff-views` copies them to `views/sq/`), and the release 1.1 bench on its RTL |
| `make sq-own-checks`, `make sq-check-layout`, `make sq-compare` | the own checks on release 1.4's layout with its own below, its floorplan, pin plan and bus plan checks, and the same reports on releases 1.1 and 1.3 |
| `make sq-place`, `make sq-stage-STAGE`, `make sq-paths`, `make sq-power SQ_POWER_STAGE=STAGE` | release 1.4's flow to placement or to one stage, the worst setup path of each path class of a placed stage, and the workload's power estimate of a stage |
| `make signoff` | the five configurations from a clean checkout to GDS and the hand-off views, then the sign-off command on each and the own checks on each layout; a release adds `SIGNOFF_FLAGS=--record` |

`build/` holds every product. Each stage is redone when the content of its inputs changes, and restarts from the
database of the stage before it. Layout results repeat exactly at a given `THREADS`, which enters the stages'
content stamps; the release runs with `THREADS=8`. The synthesis, layout, simulation and equivalence tools are named
only in `tools/`, which has their versions, the step each one runs, the router hooks and log excerpts
(`tools/README.rst`). The sign-off command is the machine's `signoff`, which the project needs. It is configured
in `signoff/pbuf.toml`, `signoff/pbuf_eco1.toml`, `signoff/pbuf_1g25.toml`, `signoff/pbuf_1g25_lp.toml` and `signoff/pbuf_sq.toml` with the
specification's limits in the matching `signoff/*.limits.toml`. Stages must be built and checked at the same `THREADS`: a target run at
another count builds its stages again.

Own checks, beyond what sign-off judges:

| Check | What it holds |
|---|---|
| `make xcheck`, `make xcheck-netlist` | no control output unknown after reset, in a four-state simulation of the RTL and of the synthesized netlist (ECO 1 and the grade: their routed netlists, without `scan_out`) |
| `make scan-sim` | a pattern shifts through each of the 16 chains of the final netlist at its own length |
| `make check-vt` | SLVT cells at most 28% of the standard cells |
| `make check-clock` | each SRAM's clock leads its tile's registers by 40 +- 10 ps on extracted wires at SS, and states the leads at FF against that window scaled by the tree's FF/SS insertion ratio; for release 1.4 it holds them at FF to 24 +- 6 ps as well, and `make sq-check-clock-must-fail` sees it fail on a copy with an SRAM clocked through a delay cell |
| `make sq-check-floorplan`, `make sq-check-floorplan-final` | release 1.4's floorplan at each stage: the square outline, the keep-out's rule, upright macros in two rows, every tile channel with rows and its fill, the pins on their edges in bit order, the M8 and M9 straps on the chip grid; `sq-check-floorplan-must-fail` sees it fail on a macro turned R90 and on a channel without rows |
| `make sq-check-pin-plan` | release 1.4's pin plan on its abstract, and `sq-check-pin-plan-must-fail` sees it fail on a copy with one pin on the wrong edge |
| `make sq-check-bus-plan` | release 1.4's stations, hops, repeaters, lane registers and the M6 track budgets over the keep-out and each macro crossing, and `sq-check-bus-plan-must-fail` sees it fail on a moved station register, a lane register moved into its channel and one net too many over a macro row |
| `make sq-check-tile-gate-proof` | the proof that release 1.4's gated tile equals release 1.2's ungated tile, and `sq-check-tile-gate-proof-must-fail` sees the first draft of the gate fail it |
| `make check-hold-buffers` | release 1.3's hold buffers at most release 1.1's 3,210, counted by path class (input port, SRAM input, scan, register to register), and `check-hold-buffers-must-fail` sees it fail at one below the count; `make hold-buffers-report` gives the classes of a release without a limit |
| `make power-estimate` | the workload's power of a layout stage by group and unit, from a gate-level run of the bench; `power-estimate-must-fail` feeds it faulty tables |
| `make clock-tree-report`, `make area-report` | insertion, skew, levels and wire of `clk` at SS and FF, and the placed standard cells by kind with their area and the core's utilization |
| `make check-tile-gate` | release 1.3's bank tile against release 1.2's over random traffic and resets from deposited state, and `check-tile-gate-must-fail` sees the first draft of the lane gate fail |
| `make check-layout` | floorplan targets (utilization, keep-out, pin sides, macro orientation, chains, layers) and the bus plan |
| `make check-layout-final` | the floorplan targets on the routed final DEF, or on an ECO's with `FINAL_DIR`, with fill counted apart and every signal wire segment and via checked against the keep-out and M7 |
| `make check-lef`, `make check-timing-model` | the abstract and pin order against the final DEF, and the timing models against flat timing of the final netlist |
| `make check-gds-dates` | every date in the GDS is zero, so that one layout gives one SHA-256 |
| `make check-timing-model-signoff` | the six timing models against the sign-off timer on sign-off's parasitics, within 20 ps (outside `make signoff`; for the grade `make 1g25-stage-check-timing-model-signoff`) |
| `make check-pin-match` | a layout's LEF pins, pin order and supply straps equal to release 1.0's committed views, and `make check-pin-match-must-fail` sees it fail on a copy with one pin moved |
| `make check-handoff-sdc` | the hand-off SDCs hold SDC commands only, read without a warning and leave nothing untimed, and on the hand-off netlist and SPEF alone give sign-off's worst slacks at SS and FF within 1 ps |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: data flow, pipelines, bank choice, clocks, resets, test, floorplan, budgets |
| `doc/interface.rst` | ports, registers and every outcome seen at them, for verification |
| `doc/bus_plan.rst` | layers, stations and repeater budgets of the four long buses |
| `doc/bus_plan_sq.rst` | the same for release 1.4's square floorplan |
| `doc/design_review.rst` | the plan's failing cases, their fixes and the runs that cover them |
| `doc/model_check.rst` | the protocol model check and the cycle model's stall figures |
| `doc/integration.rst` | what the chip must provide and may assume, and the hand-off views |
| `runs/index.rst` | the run table and a record of each run that decided something |
