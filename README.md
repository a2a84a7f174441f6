# Chuzhou-PBUF

Chuzhou-PBUF is one slice of the shared packet buffer of a 6.4 Tb/s cut-through switch. It takes 128-bit cells
from four ingress ports, stores each in one of 16 single-port SRAM banks (256 x 128, `fakeram_256x128`), returns
the cell's handle (bank and row) to the queue manager two cycles after it was accepted, and reads cells back to
four egress ports six cycles after a read request. It runs at 1.125 GHz in the ASAP7 kit, 576 Gb/s each way, as one
block `pbuf` of about 44,500 cells with `DEFER_DEPTH` = 3. A register ring at 200 MHz passes through it.

![Floorplan with the bus stations](runs/pbuf_plan.png)

The placed block of run signoff_rel3 (365.0 x 182.8 um). Ingress pins are on the west edge, egress on the east, the queue
manager on the north and the ring, clocks and scan on the south. The SRAMs stand in eight columns of two, and the
hatched square is the keep-out of the chip's process and voltage monitor, which only M6 and M7 cross. The coloured
boxes are the bus stations and the egress lanes' registers, each lane in its own quarter of the height. The routed
block is drawn in full in `runs/pbuf_routed_rel3.png`.

## Targets and results

Sign-off figures come from run signoff_rel3, `make signoff` on a clean checkout of commit b136068 (RTL 4e9d9f4),
which gave SIGNOFF PASS. Bench figures are the workload run's. Figures that rest on the SRAM's typical-only Liberty
view are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, functional mode | 1.125 GHz (0.888 ns), SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | +29.8 ps at SS (+142 ps at TT, +201 ps at FF) | signoff_rel3 |
| Hold | 8 ps uncertainty, at SS, TT and FF | +2.5 ps worst (FF), +22.7 ps at SS | signoff_rel3 |
| Scan shift mode | 100 MHz on both clocks | +210 ps at SS, hold +2.5 ps at FF | signoff_rel3 |
| Port budgets | ingress and egress 355 ps, queue manager 485 ps, ring 2 ns | in the SDC, held by sign-off's sdc and slack checks; port skew 19.4 ps | signoff_rel3 |
| Slew, capacitance | 320 ps with the SDC's limits | no pin over, worst slew 246 ps | signoff_rel3 |
| Static IR drop | 3% per rail, SRAMs at 2 mW | 1.49% (9.4 mV) (estimate) | signoff_rel3 |
| Outline | 2:1, at most 66,800 um2 (fixed at RTL freeze) | 365.0 x 182.8 um, 66,716 um2 | signoff_rel3 |
| Starting utilization | 46% | 46.3% in the fixed outline | signoff_rel3, make check-layout |
| SLVT share | at most 28% of cells | 0% | signoff_rel3 own checks (check-vt) |
| Size | about 50,000 cells, `DEFER_DEPTH` 1 to 3 | 44,462 at synthesis with `DEFER_DEPTH` 3, 55,422 placed | signoff_rel3, synth_d123 |
| Stall rate | below 1 in 1,000 cycles | 0 ppm (bench), 0 ppm (cycle model, 200,000 cycles) | workload, model |
| Throughput | 576 Gb/s each way (limit 575.4) | 576.58 Gb/s write and read | workload |
| Read latency | fixed, at most 6 cycles | 6 (min and max) | workload |
| Handle latency | fixed, at most 4 cycles | 2 (min and max) | workload |
| Bank-choice loop | closes in one cycle | one register to register cycle, met in slack | signoff_rel3 |
| Keep-out | a tenth of the outline at W/3, no cells, no routing below M6 | 10.03% of the die, clean | make check-layout |
| Bus plan | placed stations and layers match | all rules met | make check-layout |
| SRAM clock lead | about 40 ps ahead of its tile | 30.3 to 49.0 ps (window 40 +- 10) | signoff_rel3 own checks (check-clock) |
| Power | at the workload, SS | 125.1 mW, 83.5 of it the SRAMs (estimate) | signoff_rel3 |
| DRC, LVS | no class beyond a stock block's | DRC 0 beyond stock (102,126 stock markers), router 0, LVS passed | signoff_rel3 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bus plan match the signed-off layout | rebuilt 8 of 8, check-lef and check-timing-model pass | signoff_rel3 |

## Status

The block is **signed off**. Run signoff_rel3, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout
of commit b136068, gave `SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and
every own check passed: the floorplan and bus-plan checks, the four-state check on RTL and netlist, the scan shift
through all 16 chains of the final netlist, the SLVT share, the SRAM clock lead, and the checks of the abstract and
the timing models against the layout. Its figures are in `runs/signoff.csv` and its record in
`runs/signoff_rel3.rst`. `signoff/pending` is empty.

CI (`make ci`) passed on a clean clone of commit b136068 in 6 minutes (7 passed, 0 failed), with sign-off's early
check on the placed DEF.

Closed since the last whole sign-off (run signoff_rel1, SIGNOFF FAIL on two slew pins):

| Item | Before | After | Record |
|---|---|---|---|
| egress lane crossing | two lane wires detoured 250 um, slew 0.378 ns; ECO setup swinging from -91 to +31 ps | lanes in their own quarters, no slew miss, ECO settled in one round | `runs/lane_chain.rst` |
| global route overflow after the tree | 92 | 22 | `runs/lane_chain.rst`, `runs/closure.rst` |
| hold buffers in the routed block | 11,349 | 3,210 | `runs/cts_hold_3.rst`, `runs/closure.rst` |
| `scan_en` | a 19-level tree built by repair | a planned 8-level tree | `runs/cts_hold_3.rst` |
| SRAM clock lead | one SRAM at 56.5 ps | 30.3 to 49.0 ps | `runs/cts_hold_4.rst` |
| bus plan | 18 to 20 misses | none | `runs/lane_chain.rst` |
| shortest reset pulse | unstated, no bench run | one `clk` edge and two `ring_clk` edges, run `short_reset` | `runs/bench_short_reset.rst` |
| hand-off views | functional Liberty only, unchecked | six timing models, abstract and pin order, checked against the layout | `runs/handoff_checks.rst` |

**RTL freeze** was declared at commit 4d548f5. One RTL change followed, commit 4e9d9f4, for the failing bench run
`short_reset`: two assertions looked back across a reset of one to three edges. The design logic is unchanged, and
synthesis gives the same netlist.

Known weaknesses, not covered by a failing check:
- About 800 input port registers still need hold buffers, because the port budget's reference clock gets no
  common-path credit at the fast corner. Clocking them early within the port window (run cts_hold_2) and trees with
  less insertion (run cts_hold_1) did not remove them.
- Synthesis keeps the bank tiles whole, which adds 2% of cell area, so the outline fixed at RTL freeze starts at
  46.3%, inside the floorplan check's half point.
- On the hop from tile 0's strips into tile 1, lanes 1 and 2 cross tile 1's west column in bands that reach into
  the neighbouring quarters. The bus-plan check holds the lane boxes and tile 0's guides, not these bands.
- CI ends at placement, so it never sees the chains stitched again after the clock tree. `make scan-sim` on the
  final netlist covers them in `make signoff`.
- The RTL assertions on handle latency and queue occupancy fail in a simulation that starts from random state before
  the reset has acted. The bench does not drive that, and netlists carry no assertions.
- The protocol models leave out the bank mask, lane conflicts, resets and the other three groups (see
  `doc/model_check.rst`).
- The timing models were compared with the sign-off timer only at SS in the functional mode, where 57 of 6,174
  figures differed by more than 1 ps, all at the `qm_free_valid` and `qm_free_row` inputs and all on the
  pessimistic side. No chip-level route has used the abstract.
- Power and IR drop rest on the SRAM's typical-only view and the specified 2 mW for each SRAM. The IR drop rose
  from 1.19% to 1.49% since run signoff_rel1, for a cause that was not looked into.
- A glitch of `ring_rst_n` too short for the ring node can still clear the packet-open bits through the core's copy
  of the ring reset; `doc/interface.rst` asks the chip for no such glitch, and no bench run drives one.

## Release 1.0

Release 1.0 is commit b136068. Its layout and sign-off are those of run signoff_rel3 above, and `make handoff`
on the same clean checkout built these views:

| View | Where | Checked by |
|---|---|---|
| GDS | `build/handoff/pbuf.gds`, SHA-256 `bba17d23b233fc7d3300c63c6716acc4591f50b596de076f3e70fd27406798d3` (not committed) | sign-off's drc, lvs and routing checks |
| LEF abstract | `views/pbuf.lef` | sign-off's rebuilt check, `make check-lef` |
| timing models, SS, TT and FF, functional and shift | `views/pbuf_func_*.lib`, `views/pbuf_shift_*.lib` | sign-off's rebuilt check, `make check-timing-model` (within 2 ps, worst 1.08 ps) |
| pin order | `views/pbuf_pins.txt` | sign-off's rebuilt check, `make check-lef` |
| netlist, SPEF, SDC by mode | `build/handoff/` (not committed) | sign-off's equiv, gatesim and slack checks |
| bus plan | `doc/bus_plan.rst`, with `build/handoff/bus_plan_placed.txt` beside it | `make check-layout` |

What the chip must provide and may assume is in `doc/integration.rst`. Nothing is open in `signoff/pending`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, synthesis and the flow through placement, the
equivalence check of the placed netlist against the RTL, sign-off's early check on the placed DEF, and the checks
of the placed design against the floorplan, scan and bus-plan targets. It ends with a line `N passed, N failed`.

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
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the sign-off command and the own checks; a release adds `SIGNOFF_FLAGS=--record` |

`build/` holds every product. Each stage is redone when the content of its inputs changes, and restarts from the
database of the stage before it. Layout results repeat exactly at a given `THREADS`, which enters the stages'
content stamps; the release runs with `THREADS=8`. The synthesis, layout, simulation and equivalence tools are named
only in `tools/`, which has their versions, the step each one runs, the router hooks and log excerpts
(`tools/README.rst`). The sign-off command is the machine's `signoff`, configured in `signoff/pbuf.toml` with the
specification's limits in `signoff/pbuf.limits.toml`.

Own checks, beyond what sign-off judges:

| Check | What it holds |
|---|---|
| `make xcheck`, `make xcheck-netlist` | no control output unknown after reset, in a four-state simulation of the RTL and of the synthesized netlist |
| `make scan-sim` | a pattern shifts through each of the 16 chains of the final netlist at its own length |
| `make check-vt` | SLVT cells at most 28% of the standard cells |
| `make check-clock` | each SRAM's clock leads its tile's registers by 40 +- 10 ps on extracted wires |
| `make check-layout` | floorplan targets (utilization, keep-out, pin sides, macro orientation, chains, layers) and the bus plan |
| `make check-layout-final` | the floorplan targets on the routed final DEF, or on an ECO's with `FINAL_DIR`, with fill counted apart and every signal wire segment and via checked against the keep-out and M7 |
| `make check-lef`, `make check-timing-model` | the abstract and pin order against the final DEF, and the timing models against flat timing of the final netlist |
| `make check-handoff-sdc` | the hand-off SDCs hold SDC commands only, read without a warning and leave nothing untimed, and on the hand-off netlist and SPEF alone give sign-off's worst slacks at SS and FF within 1 ps |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: data flow, pipelines, bank choice, clocks, resets, test, floorplan, budgets |
| `doc/interface.rst` | ports, registers and every outcome seen at them, for verification |
| `doc/bus_plan.rst` | layers, stations and repeater budgets of the four long buses |
| `doc/design_review.rst` | the plan's failing cases, their fixes and the runs that cover them |
| `doc/model_check.rst` | the protocol model check and the cycle model's stall figures |
| `doc/integration.rst` | what the chip must provide and may assume, and the hand-off views |
| `runs/index.rst` | the run table and a record of each run that decided something |
