# Chuzhou-PBUF

Chuzhou-PBUF is one slice of the shared packet buffer of a 6.4 Tb/s cut-through switch. It takes 128-bit cells
from four ingress ports, stores each in one of 16 single-port SRAM banks (256 x 128, `fakeram_256x128`), returns
the cell's handle (bank and row) to the queue manager two cycles after it was accepted, and reads cells back to
four egress ports six cycles after a read request. It runs at 1.125 GHz in the ASAP7 kit, 576 Gb/s each way, as one
flat block `pbuf` of about 42,000 cells with `DEFER_DEPTH` = 3. A register ring at 200 MHz passes through it.

![Routed block](runs/pbuf_rel1.png)

The routed block of run signoff_rel1 (365 x 183 um). Ingress pins are on the west edge, egress on the east, the queue
manager on the north and the ring, clocks and scan on the south. The SRAMs stand in eight columns, and the square
left of centre is the keep-out of the chip's process and voltage monitor, which only M6 and M7 cross.

## Targets and results

Sign-off figures come from run signoff_rel1, `make signoff` on a clean checkout of commit 28487d6 (RTL 4d548f5). Bench
figures are the workload run's. Figures that rest on the SRAM's typical-only Liberty view are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, functional mode | 1.125 GHz (0.888 ns), SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | +19.4 ps at SS (+144 ps at TT, +203 ps at FF) | signoff_rel1 |
| Hold | 8 ps uncertainty, at SS, TT and FF | +2.4 ps worst (FF), +10.3 ps at SS | signoff_rel1 |
| Scan shift mode | 100 MHz on both clocks | +201 ps at SS | signoff_rel1 |
| Port budgets | ingress and egress 355 ps, queue manager 485 ps, ring 2 ns | in the SDC, held by sign-off's sdc and slack checks | signoff_rel1 |
| Static IR drop | 3% per rail, SRAMs at 2 mW | 1.19% (7.5 mV) (estimate) | signoff_rel1 |
| Starting utilization | 46% | 45.97% | place_d3, make check-layout |
| SLVT share | at most 28% of cells | 0% | signoff_rel1 own checks (check-vt) |
| Size | about 50,000 cells, `DEFER_DEPTH` 1 to 3 | 41,800 at synthesis with `DEFER_DEPTH` 3 | synth_d123 |
| Stall rate | below 1 in 1,000 cycles | 0 ppm (bench), 0 ppm (cycle model, 200,000 cycles) | workload, model |
| Throughput | 576 Gb/s each way (limit 575.4) | 576.58 Gb/s write and read | workload |
| Read latency | fixed, at most 6 cycles | 6 (min and max) | workload |
| Handle latency | fixed, at most 4 cycles | 2 (min and max) | workload |
| Bank-choice loop | closes in one cycle | one register to register cycle, met in slack | signoff_rel1 |
| Keep-out | a tenth of the outline at W/3, no cells, no routing below M6 | 10.06% of the die, clean | make check-layout |
| Bus plan | placed stations and layers match | 18 misses, listed below | make check-layout |
| SRAM clock lead | about 40 ps ahead of its tile | 35 to 57 ps, one SRAM over 50 | signoff_rel1 own checks (check-clock) |
| DRC, LVS | no class beyond a stock block's | DRC 0 beyond stock (105,800 stock markers), router 0, LVS passed | signoff_rel1 |

## Status

The block is **not signed off**. The last whole sign-off, run signoff_rel1 (`make signoff` on a clean checkout
of commit 28487d6), gave SIGNOFF FAIL with 27 checks passed and one failed, electrical. Its figures are recorded in
`runs/signoff.csv`. What is open stands in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| sign-off electrical, slew | 2 pins over 0.32 ns (0.378 ns worst) | two egress lane-chain wires detoured around the south ends of tiles 2 and 3 |
| own check, SRAM clock lead | one SRAM at 56.5 ps, window 40 +- 10 ps | routing made its buffered clock wire faster than placement estimated |
| own check, bus plan | 18 misses | launch registers and ingress repeaters near the keep-out, tile 0 lane guides leaving the south strip |

Closed: the specification and the review table, the protocol model check and the cycle model, the RTL, the
testbench (eleven runs, all passing), constraints for both modes, synthesis with `DEFER_DEPTH` set, floorplan, bus
plan, power grid, placement, scan, clock trees, routing, the ECO stage, GDS, the hand-off target, and CI. In
signoff_rel1 timing, clocks, crossings, equivalence, gate-level simulation, coverage (99.6% of lines, 94.4% of
branches), mutants (96.7%, control 95.0%), power, IR drop, routing, DRC and LVS all passed. The own checks passed
too, but for the two above: the four-state check on RTL and netlist, the scan shift through all 16 chains, the SLVT
share and the floorplan targets.

**RTL freeze** is declared at commit 4d548f5, the last RTL change, which every layout and sign-off run above
uses. Later RTL changes need a reason from a report, a review or a failing test.

Known weaknesses, not covered by a failing check:
- The layout commits after 28487d6 (126ef30, 842ef08) were judged only by sign-off's slack and electrical checks
  (setup +12.6 ps, the same two slew misses).
- About 11,000 cells are hold buffers, most at input port registers, because the port budget's reference clock
  gets no common-path credit at the fast corner. Clocking the input registers about 20 ps early was not tried.
- Global routing ends with 92 tracks on 85 gcell edges over the router's derated capacity, none short of real
  tracks.
- The RTL assertions on handle latency and queue occupancy fail in a simulation that starts from random state
  before the reset has acted, and the handle-latency one across a core reset shorter than three cycles. The bench
  drives neither, and netlists carry no assertions.
- The protocol models leave out the bank mask, lane conflicts, resets and the other three groups (see
  `doc/model_check.rst`).
- The hand-off Liberty views cover the functional mode only. Flat timing across a hierarchy does not apply, since
  the block is one flat level.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench and mutant checks, synthesis and the flow through placement, the
equivalence check of the placed netlist against the RTL, sign-off's early check on the placed DEF, and the checks
of the placed design against the floorplan, scan and bus-plan targets. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in the simulator |
| `make synth` | synthesis at the slow corner into `build/synth/pbuf.v` |
| `make place`, `make final` | the layout to placement, or through clock tree, routing, ECO, fill and GDS |
| `make equiv` | equivalence of the last layout netlist with the RTL |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |
| `make own-checks`, `make check-layout` | the project's own checks listed below |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |

`build/` holds every product. Each stage is redone when the content of its inputs changes, and restarts from the
database of the stage before it. The synthesis, layout, simulation and equivalence tools are named only in
`tools/`, which has their versions, the step each one runs, and log excerpts (`tools/README.rst`). The sign-off
command is the machine's `signoff`, configured in `signoff/pbuf.toml` with the specification's limits in
`signoff/pbuf.limits.toml`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: data flow, pipelines, bank choice, clocks, resets, test, floorplan, budgets |
| `doc/interface.rst` | ports, registers and every outcome seen at them, for verification |
| `doc/bus_plan.rst` | layers, stations and repeater budgets of the four long buses |
| `doc/design_review.rst` | the plan's failing cases, their fixes and the runs that cover them |
| `doc/model_check.rst` | the protocol model check and the cycle model's stall figures |
| `doc/integration.rst` | what the chip must provide, and the hand-off views |
| `runs/index.rst` | the run table and a record of each run that decided something |
