# Chuzhou-PBUF

Chuzhou-PBUF is one slice of the shared packet buffer of a 6.4 Tb/s cut-through switch. It takes 128-bit cells
from four ingress ports, stores each in one of 16 single-port SRAM banks (256 x 128, `fakeram_256x128`), returns
the cell's handle (bank and row) to the queue manager two cycles after it was accepted, and reads cells back to
four egress ports six cycles after a read request. It is one block `pbuf` of about 44,800 cells with
`DEFER_DEPTH` = 3 in the ASAP7 kit, in two speed grades with the same outline, pins and cycle behaviour:

| Grade | Release | `clk` | Throughput each way | Sign-off level |
|---|---|---|---|---|
| base | 1.0, and 1.1 (ECO 1 on its layout) | 1.125 GHz (0.888 ns) | 576 Gb/s | `pbuf`, `pbuf_eco1` |
| 1.25 GHz | 1.2 | 1.25 GHz (0.8 ns) | 640 Gb/s | `pbuf_1g25` |

A register ring at 200 MHz passes through both. Release 1.1 changes one connection of release 1.0's layout: the
core's copy of the ring reset comes from the ring node's own synchronizer. Release 1.2 is release 1.1's function
laid out again for 0.8 ns, with SLVT cells on the paths that need them, and a drop-in for it: the chip changes
its clock and nothing in its floorplan.

![Floorplan with the bus stations](runs/pbuf_plan.png)

The placed block of run signoff_rel3, whose placement releases 1.0 and 1.1 share (365.0 x 182.8 um). Ingress pins
are on the west edge, egress on the east, the queue manager on the north and the ring, clocks and scan on the
south. The SRAMs stand in eight columns of two, and the hatched square is the keep-out of the chip's process and
voltage monitor, which only M6 and M7 cross. The coloured boxes are the bus stations and the egress lanes'
registers, each lane in its own quarter of the height. Release 1.2 keeps the same stations and boxes. The routed
blocks are drawn in full in `runs/pbuf_routed_rel3.png` and `runs/pbuf_routed_1g25.png`.

## Targets and results

The figures are from run signoff_rel6: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit 5578591, which signed off release 1.0 (`pbuf`), ECO 1 (`pbuf_eco1`) and the 1.25 GHz grade (`pbuf_1g25`).
Release 1.0's own figures are release 1.1's but where the column says otherwise. Bench figures are the workload
run's. Figures that rest on the SRAM's typical-only Liberty view are estimates.

| Target | Specification | Release 1.1 (1.125 GHz) | Release 1.2 (1.25 GHz) | Run |
|---|---|---|---|---|
| Clock, functional mode | 0.888 ns, and 0.8 ns for the grade; SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | +29.8 ps at SS (+142 ps at TT, +201 ps at FF) | +12.0 ps at SS (+94.9 ps at TT, +138.4 ps at FF) | signoff_rel6 |
| Hold | 8 ps uncertainty, at SS, TT and FF | +2.49 ps worst (FF), +22.7 ps at SS (1.0: +2.54 ps) | +3.3 ps worst (FF), +21.4 ps at SS | signoff_rel6 |
| Hold buffers | (none set) | 3,210 | 4,606 | signoff_rel6, g25_port_clocks |
| Scan shift mode | 100 MHz on both clocks | +210 ps at SS, hold +2.49 ps at FF | +153.4 ps at SS, hold +3.3 ps at FF | signoff_rel6 |
| Port budgets | ingress and egress 355 ps, queue manager 485 ps, ring 2 ns, the same in both grades | in the SDC, held by sign-off's sdc and slack checks; port skew 19.4 ps | the same; port skew 31.9 ps | signoff_rel6 |
| Slew, capacitance | 320 ps with the SDC's limits | no pin over, worst slew 246 ps | no pin over, worst slew 231 ps | signoff_rel6 |
| Static IR drop | 3% per rail; SRAMs at 2 mW, 2.23 mW for the grade | 1.49% (9.4 mV) (estimate) | 1.39% (8.8 mV) (estimate) | signoff_rel6 |
| Outline | 2:1, at most 66,800 um2, the same for the grade | 365.0 x 182.8 um, 66,716 um2 | the same outline, pins, pin order and M8/M9 straps | signoff_rel6, check-pin-match |
| Starting utilization | 46% | 46.3% in the fixed outline | 46.3% | make check-layout, 1g25-check-layout |
| SLVT share | at most 28% of cells | 0% | 6.9% | check-vt |
| Size | about 50,000 cells, `DEFER_DEPTH` 1 to 3 | 44,462 at synthesis, 55,422 placed | 44,811 at synthesis, 58,175 placed | signoff_rel6 |
| Stall rate | below 1 in 1,000 cycles | 0 ppm (bench), 0 ppm (cycle model, 200,000 cycles) | 0 ppm | workload, model |
| Throughput | 576 Gb/s each way (limit 575.4), 640 Gb/s for the grade (limit 639.3) | 576.58 Gb/s write and read | 640.0 Gb/s write and read (the bench's 576.58 at 0.8 ns) | workload |
| Read latency | fixed, at most 6 cycles | 6 (min and max) | 6 (min and max) | workload |
| Handle latency | fixed, at most 4 cycles | 2 (min and max) | 2 (min and max) | workload |
| Bank-choice loop | closes in one cycle | one register to register cycle, met in slack | the same | signoff_rel6 |
| Keep-out | a tenth of the outline at W/3, no cells, no routing below M6 | 10.03% of the die, clean on the placed and the routed layouts | the same | check-layout, check-layout-final |
| Bus plan | placed stations and layers match | all rules met | same stations and budgets, all rules met | check-layout, 1g25-check-layout |
| SRAM clock lead | 40 +- 10 ps ahead of its tile | 30.3 to 49.0 ps | 34.6 to 48.1 ps, mended at the routed ECO | check-clock, g25_sram_leads |
| Power | at the workload, SS | 125.1 mW, 83.5 of it the SRAMs (estimate) | 139.3 mW, 92.5 of it the SRAMs (estimate) | signoff_rel6 |
| DRC, LVS | no class beyond a stock block's | DRC 0 beyond stock, router 0, LVS passed | the same | signoff_rel6 |
| ECO 1 | metal only, pins, outline and clock tree kept | 0 cells added, resized, moved or removed, 2 nets rerouted on M2 to M5 | (not an ECO) | signoff_rel6 (frozen) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bus plan match the signed-off layout | rebuilt 10 of 10 | rebuilt 10 of 10, models from the hand-off SPEF; the SDC gives sign-off's worst slacks within 0.41 ps | signoff_rel6, handoff_reference |

## Status

All three configurations are signed off: the sign-off command passes each, and every own check passed on each
layout. Run signoff_rel6 gave

    SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

and `make signoff` printed no error. `signoff/pending` is empty: nothing is open. The record is
`runs/signoff_rel6.rst`, the figures are in `runs/signoff.csv`, and the grade's attempts are in `runs/g25_*.rst`.
Release run signoff_rel5 (commit 751e712) had passed the sign-off command on the grade too, but missed three own
checks on it; the fixes below closed them, and the grade's layout changed only at its routed ECO.

CI (`make ci`) passed on a clean clone of commit 8c39aac, which holds this run's records, in 8 minutes (12 passed,
0 failed), as it had on 751e712, d228bb8 and 92299ba, with the grade's lock, design and bench checks, its flow to
placement and sign-off's early check on its placed DEF.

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
- The grade's worst setup at SS is +12.0 ps, on the queue manager's input `qm_free_row[4]`, whose register sits
  behind hold buffers. Repair at the ECO stage aims at 10 ps by the router's extraction (+10.05 ps in run
  g25_sram_leads), and sign-off's extraction has come within a few picoseconds of it.
- The grade's worst hold at FF fell from +6.1 ps (signoff_rel5) to +3.3 ps, on an input of tile 1 bank 0's SRAM,
  whose clock buffer the lead ECO moved. `make check-clock` measures the leads at SS only, so their values at FF are
  not stated; sign-off's hold at FF holds every SRAM input.
- The grade needs 4,606 hold buffers against release 1.1's 3,210. The input port registers reached
  about 9 ps of lead at SS and 4 ps at FF instead of 20, because the tree's levels are about 20 ps apart. A
  sub-tree of their own was not tried.
- No metastability figure exists for the kit's flip-flops, so the synchronizers' MTBF at 0.8 ns is not computed
  (review G8).
- The ring reset's bypass gate is rebuilt by a step of the grade's floorplan, which expects exactly one such gate.
  A new synthesis that builds the bypass otherwise stops the stage rather than passing unseen.
- Release 1.1's models are still written from the router's extraction (4.9% more wire capacitance than sign-off's);
  only the grade's come from the hand-off SPEF.
- Releases 1.0 and 1.1 keep the SDC writer's own reference register, so that their committed views stay as
  released, and their hand-off SDC check passes with 5 fs to spare under its 1 ps bound (functional setup at SS
  30.77 against sign-off's 29.78 ps, run signoff_rel6). The grade's chosen register serves the worst paths of its
  layout: a path within about 1.7 ps of the worst could read up to that much off a corner's own register, and the
  check judges only the worst setup and hold of each mode and corner.
- The bus-plan check reads the placed design and its global-route guides, so it was not run on ECO 1's routed
  layout. The ECO keeps release 1.0's placement, which the frozen check holds.
- Release 1.0 power-up sequences that released `rst_n` within 15 ns of the fall of `ring_rst_n` leave the
  packet-open bits unknown in releases 1.1 and 1.2 (review E3). No bench run drives the old sequence.
- On the hop from tile 0's strips into tile 1, lanes 1 and 2 cross tile 1's west column in bands that reach into
  the neighbouring quarters. The bus-plan check holds the lane boxes and tile 0's guides, not these bands.
- CI ends at placement, so it never sees the chains stitched again after the clock tree. Sign-off's equivalence
  check of the final netlist and `make scan-sim` cover them in `make signoff`; CI's own equivalence check of the
  placed netlist missed the second-stitch fault of run g25_scan_restitch.
- The RTL assertions on handle latency and queue occupancy fail in a simulation that starts from random state before
  the reset has acted. The bench does not drive that, and netlists carry no assertions.
- The protocol models leave out the bank mask, lane conflicts, resets and the other three groups (see
  `doc/model_check.rst`).
- Power and IR drop rest on the SRAM's typical-only view and the specified SRAM power.

## Releases

| | Release 1.0 (base) | Release 1.1 (ECO 1) | Release 1.2 (1.25 GHz grade) |
|---|---|---|---|
| Commit | b136068 first; rebuilt exactly from 5578591 | 4b20b84; rebuilt exactly from 5578591 | 5578591 (first signed off in full) |
| Sign-off configuration | `signoff/pbuf.toml` | `signoff/pbuf_eco1.toml`, frozen on 1.0's final DEF | `signoff/pbuf_1g25.toml` |
| Built by | `make final handoff` | `make eco1 eco1-handoff`, from 1.0's final database | `make 1g25 1g25-handoff` |
| RTL and bench | `rtl/`, `tb/` | the same with `eco/pbuf_eco1.patch`, applied to a copy in `build/eco1/src` | release 1.1's copy, with the grade's SDCs (`flow/constraints/1g25/`) and settings (`flow/settings_1g25.tcl`) |
| Committed views | `views/` | `views/eco1/` | `views/1g25/` |
| GDS SHA-256 | `9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7` | `7f7faa33edc4f89aab3a5ebdb7c889367919ae13bb464724fa2541b914c8b996` | `4e8402ce509e00803eaab3f54fb7d5533c2d6db089a8d1a8895306f0d127e9af` |

Release 1.0 was first released as commit b136068, whose GDS, with the write time in its dates, had SHA-256
`bba17d23b233fc7d3300c63c6716acc4591f50b596de076f3e70fd27406798d3`. That hash belongs to that one build. The GDS is
now written with zero dates, and the same layout gives `9e632067...` in every build. Releases 1.0 and 1.1 rebuilt
to their hashes in run signoff_rel6, after every flow change that the grade brought, because each change is either
named only by the grade's settings or leaves their layouts' content as it was.

The grade's LEF, pin order and supply straps equal release 1.0's (`make 1g25-pin-match`, which also fails on a
copy with one pin moved). Its six timing models and its SDCs are its own, at 0.8 ns. What the chip must provide
and may assume is in `doc/integration.rst`, whose last section gives what it changes for the grade: its clock,
and nothing in the floorplan. `signoff/pending` is empty.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, synthesis and the flow through placement, the
equivalence check of the placed netlist against the RTL, sign-off's early check on the placed DEF, the checks of
the placed design against the floorplan, scan and bus-plan targets, sign-off's lock, design and bench checks of
ECO 1's patched sources, and for the 1.25 GHz grade its lock, design and bench checks, its flow to placement and
sign-off's early check on its placed DEF. It ends with a line `N passed, N failed`.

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
| `make signoff` | the three configurations from a clean checkout to GDS and the hand-off views, then the sign-off command on each and the own checks on each layout; a release adds `SIGNOFF_FLAGS=--record` |

`build/` holds every product. Each stage is redone when the content of its inputs changes, and restarts from the
database of the stage before it. Layout results repeat exactly at a given `THREADS`, which enters the stages'
content stamps; the release runs with `THREADS=8`. The synthesis, layout, simulation and equivalence tools are named
only in `tools/`, which has their versions, the step each one runs, the router hooks and log excerpts
(`tools/README.rst`). The sign-off command is the machine's `signoff`, which the project needs. It is configured
in `signoff/pbuf.toml`, `signoff/pbuf_eco1.toml` and `signoff/pbuf_1g25.toml` with the specification's limits in
the matching `signoff/*.limits.toml`. Stages must be built and checked at the same `THREADS`: a target run at
another count builds its stages again.

Own checks, beyond what sign-off judges:

| Check | What it holds |
|---|---|
| `make xcheck`, `make xcheck-netlist` | no control output unknown after reset, in a four-state simulation of the RTL and of the synthesized netlist (ECO 1 and the grade: their routed netlists, without `scan_out`) |
| `make scan-sim` | a pattern shifts through each of the 16 chains of the final netlist at its own length |
| `make check-vt` | SLVT cells at most 28% of the standard cells |
| `make check-clock` | each SRAM's clock leads its tile's registers by 40 +- 10 ps on extracted wires |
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
| `doc/design_review.rst` | the plan's failing cases, their fixes and the runs that cover them |
| `doc/model_check.rst` | the protocol model check and the cycle model's stall figures |
| `doc/integration.rst` | what the chip must provide and may assume, and the hand-off views |
| `runs/index.rst` | the run table and a record of each run that decided something |
