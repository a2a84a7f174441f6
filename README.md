# Chuzhou-PBUF

Chuzhou-PBUF is one slice of the shared packet buffer of a 6.4 Tb/s cut-through switch. It takes 128-bit cells
from four ingress ports, stores each in one of 16 single-port SRAM banks (256 x 128, `fakeram_256x128`), returns
the cell's handle (bank and row) to the queue manager two cycles after it was accepted, and reads cells back to
four egress ports six cycles after a read request. It runs at 1.125 GHz in the ASAP7 kit, 576 Gb/s each way, as one
block `pbuf` of about 44,500 cells with `DEFER_DEPTH` = 3. A register ring at 200 MHz passes through it.

Release 1.1 is ECO 1 on the signed-off layout of release 1.0: the core's copy of the ring reset now comes from the
ring node's own synchronizer rather than from the `ring_rst_n` pin. It is a metal-only change of one pin and two
nets, signed off on its own as `pbuf_eco1`.

![Floorplan with the bus stations](runs/pbuf_plan.png)

The placed block of run signoff_rel3, whose placement both releases share (365.0 x 182.8 um). Ingress pins are on the west edge, egress on the east, the queue
manager on the north and the ring, clocks and scan on the south. The SRAMs stand in eight columns of two, and the
hatched square is the keep-out of the chip's process and voltage monitor, which only M6 and M7 cross. The coloured
boxes are the bus stations and the egress lanes' registers, each lane in its own quarter of the height. The routed
block is drawn in full in `runs/pbuf_routed_rel3.png`.

## Targets and results

The figures are those of release 1.1, from run signoff_rel4: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a
clean checkout of commit 4b20b84, which signed off release 1.0 (`pbuf`) and ECO 1 (`pbuf_eco1`) side by side and
gave SIGNOFF PASS for both. Release 1.0's own figures are the same but where the last column says otherwise. Bench
figures are the workload run's. Figures that rest on the SRAM's typical-only Liberty view are estimates.

| Target | Specification | Result (release 1.1) | Run |
|---|---|---|---|
| Clock, functional mode | 1.125 GHz (0.888 ns), SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | +29.8 ps at SS (+142 ps at TT, +201 ps at FF) | signoff_rel4 |
| Hold | 8 ps uncertainty, at SS, TT and FF | +2.49 ps worst (FF), +22.7 ps at SS (1.0: +2.54 ps) | signoff_rel4 |
| Scan shift mode | 100 MHz on both clocks | +210 ps at SS, hold +2.49 ps at FF | signoff_rel4 |
| Port budgets | ingress and egress 355 ps, queue manager 485 ps, ring 2 ns | in the SDC, held by sign-off's sdc and slack checks; port skew 19.4 ps | signoff_rel4 |
| Slew, capacitance | 320 ps with the SDC's limits | no pin over, worst slew 246 ps | signoff_rel4 |
| Static IR drop | 3% per rail, SRAMs at 2 mW | 1.49% (9.4 mV) (estimate) | signoff_rel4, ir_rel1_rel3 |
| Outline | 2:1, at most 66,800 um2 (fixed at RTL freeze) | 365.0 x 182.8 um, 66,716 um2 | signoff_rel4 |
| Starting utilization | 46% | 46.3% in the fixed outline | make check-layout |
| SLVT share | at most 28% of cells | 0% | check-vt, both layouts |
| Size | about 50,000 cells, `DEFER_DEPTH` 1 to 3 | 44,462 at synthesis with `DEFER_DEPTH` 3, 55,422 placed | signoff_rel4, synth_d123 |
| Stall rate | below 1 in 1,000 cycles | 0 ppm (bench), 0 ppm (cycle model, 200,000 cycles) | workload, model |
| Throughput | 576 Gb/s each way (limit 575.4) | 576.58 Gb/s write and read | workload |
| Read latency | fixed, at most 6 cycles | 6 (min and max) | workload |
| Handle latency | fixed, at most 4 cycles | 2 (min and max) | workload |
| Bank-choice loop | closes in one cycle | one register to register cycle, met in slack | signoff_rel4 |
| Keep-out | a tenth of the outline at W/3, no cells, no routing below M6 | 10.03% of the die, clean on the placed and the routed layouts | make check-layout, check-layout-final |
| Bus plan | placed stations and layers match | all rules met | make check-layout |
| SRAM clock lead | about 40 ps ahead of its tile | 30.3 to 49.0 ps (window 40 +- 10) | check-clock, both layouts |
| Power | at the workload, SS | 125.1 mW, 83.5 of it the SRAMs (estimate) | signoff_rel4 |
| DRC, LVS | no class beyond a stock block's | DRC 0 beyond stock, router 0, LVS passed | signoff_rel4 |
| ECO 1 | metal only, pins, outline and clock tree kept | 0 cells added, moved or removed, 2 nets rerouted on M2 to M5 | signoff_rel4 (frozen) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bus plan match the signed-off layout | rebuilt 10 of 10 for each release, check-lef, check-timing-model and check-handoff-sdc pass | signoff_rel4 |

## Status

Both releases are **signed off**. Run signoff_rel4 gave

    SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

and every own check passed on both layouts. Its record is `runs/signoff_rel4.rst`, its figures are in
`runs/signoff.csv`, and the ECO's record is `runs/eco1.rst`. `signoff/pending` is empty.

CI (`make ci`) passed on clean clones of commits 4b20b84 and ae4918e in 7 minutes (9 passed, 0 failed), with ECO 1's bench in
sign-off.

Closed in release 1.1:

| Item | Before | After | Record |
|---|---|---|---|
| ring reset glitch | a `ring_rst_n` pulse that the ring node missed could clear the packet-open bits through the core's copy | the core's copy is the ring node's own synchronized reset; bench run ring_glitch fails on 1.0 and passes on 1.1 | `runs/eco1.rst` |
| reset contract | pins low together for 3 `clk` cycles | both bounds of the overlap, 25 ns power-up hold, `ring_clk` running; review E1 to E6 | `doc/interface.rst`, `doc/design_review.rst` |
| hand-off SDCs | copies that read sign-off's helper | plain SDC written by a timing session, equal to sign-off within 1 ps at SS and FF; the source SDC fails the same check | `runs/handoff_sdc.rst` |
| hand-off SPEF | the router's extraction, 4.9% more wire capacitance than sign-off's | OpenROAD's extraction with the kit's via resistances, equal to sign-off's | `runs/handoff_sdc.rst` |
| surviving mutant `pbuf_alloc.sv:285` | survived in every sign-off | killed by a bank-share check in run partial_load, mutants 100% / 100% | `runs/mutant_alloc_285.rst` |
| IR drop rise 1.19% to 1.49% | not diagnosed | two abutting clock leaf buffers over the SDFHx4 launch registers, not the grid | `runs/ir_rel1_rel3.rst` |
| timing models against the sign-off timer | SS functional only | all six views, within 16 ps | `runs/timing_models_signoff.rst` |
| GDS hash | dates made each build's hash new | zero dates, one hash for one layout | `runs/gds_dates.rst` |

Known weaknesses, not covered by a failing check:
- The six timing models are written from the router's own extraction, which gives 4.9% more wire capacitance than
  sign-off's. They agree with the sign-off timer within 16 ps (20 ps bound, `make check-timing-model-signoff`),
  and with the layout tool's timer within 2 ps. Rewriting them from the hand-off SPEF was not done.
- The hand-off SDC check matched the functional setup slack at SS with 5 fs to spare under its 1 ps bound. The gap
  is the difference between the reference register that the SDC writer picked and sign-off's pick at SS, so a
  correct SDC of a later layout can miss the bound.
- The bus-plan check reads the placed design and its global-route guides, so it was not run on ECO 1's routed
  layout. The ECO keeps release 1.0's placement, which the frozen check holds.
- Release 1.0 power-up sequences that released `rst_n` within 15 ns of the fall of `ring_rst_n` leave the
  packet-open bits unknown in 1.1 (review E3). The interface and the integration notes state the new contract, and
  no bench run drives the old sequence.
- About 800 input port registers still need hold buffers, because the port budget's reference clock gets no
  common-path credit at the fast corner. Runs cts_hold_1 and cts_hold_2 did not remove them.
- On the hop from tile 0's strips into tile 1, lanes 1 and 2 cross tile 1's west column in bands that reach into
  the neighbouring quarters. The bus-plan check holds the lane boxes and tile 0's guides, not these bands.
- CI ends at placement, so it never sees the chains stitched again after the clock tree. `make scan-sim` on the
  final netlists covers them in `make signoff`.
- The RTL assertions on handle latency and queue occupancy fail in a simulation that starts from random state before
  the reset has acted. The bench does not drive that, and netlists carry no assertions.
- The protocol models leave out the bank mask, lane conflicts, resets and the other three groups (see
  `doc/model_check.rst`).
- Power and IR drop rest on the SRAM's typical-only view and the specified 2 mW for each SRAM. The worst drop sits
  under two abutting clock leaf buffers; no layout was built to confirm that cause.

## Releases

| | Release 1.0 (base) | Release 1.1 (ECO 1) |
|---|---|---|
| Commit | b136068 first; rebuilt exactly from 4b20b84 | 4b20b84 |
| Sign-off configuration | `signoff/pbuf.toml` | `signoff/pbuf_eco1.toml`, frozen on 1.0's final DEF |
| Built by | `make final handoff` | `make eco1 eco1-handoff`, from 1.0's final database |
| RTL and bench | `rtl/`, `tb/` | the same with `eco/pbuf_eco1.patch`, applied to a copy in `build/eco1/src` |
| Committed views | `views/` | `views/eco1/` |
| GDS SHA-256 | `9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7` | `7f7faa33edc4f89aab3a5ebdb7c889367919ae13bb464724fa2541b914c8b996` |

Release 1.0 was first released as commit b136068, whose GDS, with the write time in its dates, had SHA-256
`bba17d23b233fc7d3300c63c6716acc4591f50b596de076f3e70fd27406798d3`. That hash belongs to that one build. The GDS is
now written with zero dates, and the same layout gives `9e632067...` in every build (run gds_dates, run
signoff_rel4 and the working build). Release 1.1's GDS has the same hash in run signoff_rel4 and in the working
build. Release 1.0's RTL and layout scripts are unchanged since b136068 (its bench gained the bank-share check of
partial_load, and the GDS writer its zero dates), so make still builds its database exactly, and it stays the base
of every ECO.

Release 1.1 changed these views against release 1.0: the six timing models (the `ring_rst_n` pin lost one load).
The LEF, the pin order, the SDCs and the bus plan are the same. The netlist, SPEF and GDS differ by the moved pin
and the two rerouted nets.

What the chip must provide and may assume is in `doc/integration.rst`. Nothing is open in `signoff/pending`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, synthesis and the flow through placement, the
equivalence check of the placed netlist against the RTL, sign-off's early check on the placed DEF, the checks of
the placed design against the floorplan, scan and bus-plan targets, and sign-off's lock, design and bench checks of
ECO 1's patched sources. It ends with a line `N passed, N failed`.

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
| `make signoff` | both releases from a clean checkout to GDS and the hand-off views, then the sign-off command on both configurations and the own checks on both layouts; a release adds `SIGNOFF_FLAGS=--record` |

`build/` holds every product. Each stage is redone when the content of its inputs changes, and restarts from the
database of the stage before it. Layout results repeat exactly at a given `THREADS`, which enters the stages'
content stamps; the release runs with `THREADS=8`. The synthesis, layout, simulation and equivalence tools are named
only in `tools/`, which has their versions, the step each one runs, the router hooks and log excerpts
(`tools/README.rst`). The sign-off command is the machine's `signoff`, configured in `signoff/pbuf.toml` and
`signoff/pbuf_eco1.toml` with the specification's limits in `signoff/pbuf.limits.toml` and
`signoff/pbuf_eco1.limits.toml`.

Own checks, beyond what sign-off judges:

| Check | What it holds |
|---|---|
| `make xcheck`, `make xcheck-netlist` | no control output unknown after reset, in a four-state simulation of the RTL and of the synthesized netlist (ECO 1: its routed netlist, without `scan_out`) |
| `make scan-sim` | a pattern shifts through each of the 16 chains of the final netlist at its own length |
| `make check-vt` | SLVT cells at most 28% of the standard cells |
| `make check-clock` | each SRAM's clock leads its tile's registers by 40 +- 10 ps on extracted wires |
| `make check-layout` | floorplan targets (utilization, keep-out, pin sides, macro orientation, chains, layers) and the bus plan |
| `make check-layout-final` | the floorplan targets on the routed final DEF, or on an ECO's with `FINAL_DIR`, with fill counted apart and every signal wire segment and via checked against the keep-out and M7 |
| `make check-lef`, `make check-timing-model` | the abstract and pin order against the final DEF, and the timing models against flat timing of the final netlist |
| `make check-gds-dates` | every date in the GDS is zero, so that one layout gives one SHA-256 |
| `make check-timing-model-signoff` | the six timing models against the sign-off timer on sign-off's parasitics, within 20 ps (outside `make signoff`) |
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
