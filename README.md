# Chuzhou-PBUF

Chuzhou-PBUF is one slice of the shared packet buffer of a 6.4 Tb/s cut-through switch. It takes 128-bit cells
from four ingress ports, stores each in one of 16 single-port SRAM banks (256 x 128, `fakeram_256x128`), returns
the cell's handle (bank and row) to the queue manager two cycles after it was accepted, and reads cells back to
four egress ports six cycles after a read request. A register ring at 200 MHz passes through it. It is one block
`pbuf` of about 44,800 cells with `DEFER_DEPTH` = 3 in the ASAP7 kit.

Release 1.0 is the base grade at 1.125 GHz, and release 1.1 is ECO 1 on its layout. Releases 1.2 and 1.3 run at
1.25 GHz in the same outline and pins, release 1.3 laid out for power. Release 1.4 is a square derivative at the
base clock, and release 1.5 (`pbuf_m64`) keeps each bank in two 256 x 64 halves. The levels and the comparisons
between them are in [Release history and comparisons](doc/releases.rst).

![Placed block with the bus stations](runs/pbuf_plan.png)

Release 1.0's placed block (run signoff_rel3, 365.0 x 182.8 um), ingress to the west and egress to the east, with
the monitor's keep-out hatched.

## Targets and results

Release 1.5's figures are from run signoff_rel9: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean
checkout of commit cbb4160, in which releases 1.0 to 1.4 rebuilt to their GDS hashes. The other columns are from
run signoff_rel8 (commit 00a6114), where releases 1.0 to 1.3 rebuilt to the layouts of run signoff_rel7, whose
figures they repeat.
Release 1.0's own figures are release 1.1's but where the column says otherwise. Bench figures are the workload
run's. Figures that rest on the SRAM's typical-only Liberty view are estimates.

| Target | Specification | 1.1 (1.125 GHz) | 1.2 (1.25 GHz) | 1.3 (1.25 GHz, for power) | 1.4 (square, 1.125 GHz) | 1.5 (pbuf_m64, half-width memory derivative) | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock, functional mode | 0.888 ns, and 0.8 ns for the grade; SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | +29.8 ps at SS (+142 ps at TT, +201 ps at FF) | +12.0 ps at SS (+94.9 ps at TT, +138.4 ps at FF) | +10.8 ps at SS (+93.4 ps at TT, +137.8 ps at FF) | +17.2 ps at SS (+133.6 ps at TT, +194.9 ps at FF) | +15.5 ps at SS (+132.4 ps at TT, +193.7 ps at FF) | signoff_rel7, signoff_rel8, signoff_rel9 |
| Hold | 8 ps uncertainty, at SS, TT and FF | +2.49 ps worst (FF), +22.7 ps at SS (1.0: +2.54 ps) | +3.3 ps worst (FF), +21.4 ps at SS | +2.08 ps worst (FF), +14.1 ps at SS | +2.89 ps worst (FF), +11.5 ps at SS | +2.09 ps worst (FF), +20.9 ps at SS | signoff_rel7, signoff_rel8, signoff_rel9 |
| Hold buffers | (none set) | 3,210 | 4,606 | 1,112, at most 3,210 (release 1.1's) | 740, none at an SRAM input, at most 3,210 | 1,187, 15 at SRAM inputs, at most 3,210 | signoff_rel7, g25_port_clocks, check-hold-buffers, signoff_rel9 |
| Scan shift mode | 100 MHz on both clocks | +210 ps at SS, hold +2.49 ps at FF | +153.4 ps at SS, hold +3.3 ps at FF | +173.5 ps at SS, hold +2.08 ps at FF | +259.4 ps at SS, hold +2.89 ps at FF | +181.4 ps at SS, hold +2.09 ps at FF | signoff_rel7, signoff_rel8, signoff_rel9 |
| Port budgets | ingress and egress 355 ps, queue manager 485 ps, ring 2 ns, the same in both grades | in the SDC, held by sign-off's sdc and slack checks; port skew 19.4 ps | the same; port skew 31.9 ps | the same; port skew 30.1 ps | the same; port skew 23.6 ps | the same; port skew 26.6 ps | signoff_rel7, signoff_rel8, signoff_rel9 |
| Slew, capacitance | 320 ps with the SDC's limits | no pin over, worst slew 246 ps | no pin over, worst slew 231 ps | no pin over, worst slew 235 ps | no pin over | no pin over | signoff_rel7, signoff_rel8, signoff_rel9 |
| Static IR drop | 3% per rail; SRAMs at 2 mW, 2.23 mW for the grade | 1.49% (9.4 mV) (estimate) | 1.39% (8.8 mV) (estimate) | 1.40% (8.8 mV) (estimate) | 0.94% (5.9 mV) (estimate) | 1.93% (12.1 mV) on VDD, 1.62% on VSS, each half at 2 mW (estimate) | signoff_rel7, signoff_rel8, signoff_rel9 |
| Outline | 2:1, at most 66,800 um2, the same for the grade | 365.0 x 182.8 um, 66,716 um2 | the same outline, pins, pin order and M8/M9 straps | the same outline, pins, pin order and M8/M9 straps | 258.282 x 258.120 um, 66,668 um2, square within one row; new pins and views | release 1.1's: 365.0 x 182.8 um, its pins, pin order and M8/M9 straps (pin match) | signoff_rel7, signoff_rel8, signoff_rel9, check-pin-match, sq-check-pin-plan |
| Starting utilization | 46% | 46.3% in the fixed outline | 46.3% | 46.3% | 46.2% in the fixed outline | 46.3% in the fixed outline | make check-layout, 1g25-check-layout, 1g25-lp-check-layout, sq-check-floorplan, signoff_rel9 |
| SLVT share | at most 28% of cells | 0% | 6.9% | 9.4% | 0% | 0% | check-vt, signoff_rel9 |
| Size | about 50,000 cells, `DEFER_DEPTH` 1 to 3 | 44,462 at synthesis, 55,422 placed | 44,811 at synthesis, 58,175 placed | 44,851 at synthesis, 55,469 placed | 44,967 at synthesis, 53,919 placed | 44,584 at synthesis, 54,702 placed | signoff_rel7, signoff_rel8, signoff_rel9 |
| Stall rate | below 1 in 1,000 cycles | 0 ppm (bench), 0 ppm (cycle model, 200,000 cycles) | 0 ppm | 0 ppm | 0 ppm | 0 ppm | workload, model, signoff_rel9 |
| Throughput | 576 Gb/s each way (limit 575.4), 640 Gb/s for the grade (limit 639.3) | 576.58 Gb/s write and read | 640.0 Gb/s write and read (the bench's 576.58 at 0.8 ns) | 640.0 Gb/s write and read | 576.58 Gb/s write and read | 576.58 Gb/s write and read | workload, signoff_rel9 |
| Read latency | fixed, at most 6 cycles | 6 (min and max) | 6 (min and max) | 6 (min and max) | 6 (min and max) | 6 (min and max) | workload, signoff_rel9 |
| Handle latency | fixed, at most 4 cycles | 2 (min and max) | 2 (min and max) | 2 (min and max) | 2 (min and max) | 2 (min and max) | workload, signoff_rel9 |
| Bank-choice loop | closes in one cycle | one register to register cycle, met in slack | the same | the same | the same | the same | signoff_rel7, signoff_rel8, signoff_rel9 |
| Keep-out | a tenth of the outline at W/3, no cells, no routing below M6 | 10.03% of the die, clean on the placed and the routed layouts | the same | the same | the same rule on the square: 10.06% of the die, clean on the placed and routed layouts | release 1.1's, clean on the placed and routed layouts | check-layout, check-layout-final, sq-check-floorplan, signoff_rel9 |
| Bus plan | placed stations and layers match | all rules met | same stations and budgets, all rules met | same stations and budgets, one more repeater allowed on an ingress hop; all rules met | planned again for the square floorplan; all rules met, 455 of 700 nets over the keep-out, 535 of 680 over the busiest macro | release 1.1's plan unchanged, all rules met with 32 halves | check-layout, 1g25-check-layout, sq-check-layout, signoff_rel9 |
| SRAM clock lead | 40 +- 10 ps ahead of its tile | 30.3 to 49.0 ps | 34.6 to 48.1 ps, mended at the routed ECO | 36.3 to 47.0 ps at SS, one mended at the routed ECO; at FF 16.0 to 29.4 ps against 24.0 +- 6.0 (reported) | 32.9 to 48.0 ps at SS and 19.8 to 28.5 ps at FF, held in both windows (FF 24 +- 6 ps); one mended at the routed ECO | all 32 halves in both windows: 32.2 to 48.2 ps at SS, 19.1 to 29.7 ps at FF; each half on its own buffer, a bank's two on one tree net | check-clock, g25_sram_leads, sq-check-clock-must-fail, signoff_rel9 |
| Power | at the workload, SS | 125.1 mW, 83.5 of it the SRAMs (estimate) | 139.3 mW, 92.5 of it the SRAMs (estimate) | 134.97 mW, 92.5 of it the SRAMs (estimate), goal at most 135.5 mW | 115.82 mW, 83.4 of it the SRAMs (estimate), goal at most 125.1 mW | 204.16 mW, 166.0 of it the 32 halves (estimate); standard cells 38.12 mW, goal at most 41.66 mW | signoff_rel7, signoff_rel8, signoff_rel9 |
| DRC, LVS | no class beyond a stock block's | DRC 0 beyond stock, router 0, LVS passed | the same | the same | the same | the same | signoff_rel7, signoff_rel8, signoff_rel9 |
| ECO 1 | metal only, pins, outline and clock tree kept | 0 cells added, resized, moved or removed, 2 nets rerouted on M2 to M5 | (not an ECO) | (not an ECO) | (not an ECO) | (not an ECO) | signoff_rel7, signoff_rel8, signoff_rel9 (frozen) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bus plan match the signed-off layout | rebuilt 10 of 10 | rebuilt 10 of 10, models from the hand-off SPEF; the SDC gives sign-off's worst slacks within 0.41 ps | rebuilt 10 of 10, models from the hand-off SPEF | rebuilt 10 of 10, models from the hand-off SPEF | rebuilt 10 of 10, models from the hand-off SPEF | signoff_rel7, signoff_rel8, signoff_rel9, handoff_reference |

## Closed and open

Closed:
- Release 1.6 (`pbuf_eco2`, ECO 2: DEFERRALS at 0x13 and 620 spare cells on release 1.1's layout) is signed off:
  SIGNOFF PASS in run signoff_rel10 (layout of commit d4c6422, configuration and views of bb10872), with every own
  check passing on its layout. Standard cells 41.87 mW (goal 42.08), 44 hold buffers added and none at an SRAM
  input, SRAM leads 30.7 to 49.3 ps, 620 spares (1.1%), setup +29.6 ps at SS, hold +4.28 ps at FF. See
  [the ECO's record](runs/eco2.rst) and the picture `runs/eco2_final.png`.
- CI passed on a clean clone of commit b9a2110 (35 passed, 0 failed, 11 minutes), with the new level's lock,
  design and bench checks, the changed RTL's netlist equivalence and the counter's proof.
- Releases 1.0 to 1.5 are signed off. In run signoff_rel9 (commit cbb4160) the sign-off command passed all six
  configurations, every own check passed on each layout, and releases 1.0 to 1.4 rebuilt to their GDS hashes.
- Release 1.5 meets its own targets: standard cells 38.12 mW at the workload (goal 41.66 mW), 1,187 hold buffers
  (goal 3,210), all 32 SRAM halves inside both lead windows, release 1.1's outline, pins and straps.
- CI passed on a clean clone of commit cbb4160 (31 passed, 0 failed, in about 10 minutes).

Open:
- Nothing is pending: `signoff/pending` is empty.
- The full release run (`make signoff` on a clean checkout, all seven configurations) was not made for release 1.6;
  releases 1.0 and 1.1 rebuilt to their hashes in the working build, releases 1.2 to 1.5 were not rebuilt with
  release 1.6's scripts (flow/eco.tcl changed, behind a setting only release 1.6 sets).
- The targets table below has no release 1.6 column yet; its figures are in runs/eco2.rst.

Known weaknesses, not covered by a failing check:
- Release 1.3's power is 0.53 mW under its goal by sign-off, and our estimate read 0.41% under sign-off.
- The lane gate's proof leaves out the SRAMs, scan and the netlist (all four groups run in `make signoff`, group 0 in CI).
- Release 1.3's core reset synchronizer keeps a register and AOI22 that only assertions read.
- At FF the SRAM leads of releases 1.2 (15.8 ps) and 1.3 (16.0 ps) are stated, not held.
- No region holds release 1.4's lane registers, and its read stage into them is held by timing alone.
- A new placement of release 1.4 can miss the request fan-out's repeater allowance.
- Release 1.3's ingress launch hops may hold one repeater more than the bus plan allows.
- The grade's worst setup at SS is +12.0 ps (release 1.2) and +10.8 ps (release 1.3).
- A clock sub-tree of their own for the input port registers was not tried.
- The synchronizers' MTBF at 0.8 ns is not computed (review G8).
- Release 1.2's ring reset bypass gate is still rebuilt by a floorplan step.
- Release 1.1's timing models come from the router's extraction (release 1.6's from the hand-off SPEF).
- Releases 1.0 and 1.1 pass the hand-off SDC check with 5 fs to spare under its 1 ps bound, since they keep the
  SDC writer's own reference register; release 1.6 passes with 0.94 ps to spare.
- Release 1.6's SRAM leads at SS reach 49.3 ps (tile 1 bank 3) and 30.7 ps (tile 1 bank 0), inside the window
  by 0.7 ps.
- The square derivative's floorplan and bus plan checks (`scripts/check_floorplan_sq.tcl`, 1,109 lines, and
  `scripts/check_bus_plan_sq.tcl`, 1,019) stay as copies: 552 and 676 of their lines have no match in the general
  checks, and a fold must leave release 1.4's logs unchanged byte for byte, which was not attempted.
- The bench's DEFERRALS check in mid-traffic accepts the values of the edges a snapshot may copy at, not one exact
  value; a mutant that delays the tile flag by one more register passes the bench.
- The bus-plan check was not run on ECO 1's routed layout.
- A release 1.0 power-up that deasserts `rst_n` within 15 ns of the fall of `ring_rst_n` leaves packet-open bits
  unknown in every release after 1.0 (1.1 to 1.6; review E3).
- The bus-plan check does not hold where lanes 1 and 2 cross tile 1's west column.
- CI proves the netlists of releases 1.0 and 1.2 at placement only.
- The RTL assertions fail in a simulation that starts from random state before reset.
- The protocol models leave out the bank mask, lane conflicts, resets and the other three groups.
- Power and IR drop rest on the SRAM's typical-only view and the specified SRAM power.
- Release 1.5's tightest SRAM lead at FF is 19.1 ps, 1.1 ps inside the window; the routed ECO mends leads by
  buffer size alone, so a layout whose clock tree stage leaves a lead far off could miss.
- Release 1.5's register tree spreads 80.4 ps at SS (release 1.1: 62.1 ps).

## Building and testing

The test command, which CI runs on a clean clone through `.ci/run`, is:

    make ci

It runs sign-off's source checks and each level's flow to placement with the early and own checks, and ends with
a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make sim`, `make synth` | the bench runs, and synthesis |
| `make place`, `make final`, `make handoff` | release 1.0 to placement or to GDS, and its hand-off views |
| `make eco1`, `make 1g25`, `make 1g25-lp`, `make sq`, `make m64`, `make eco2` | releases 1.1 to 1.6, each with a `-handoff` |
| `make equiv`, `make own-checks` | equivalence with the RTL, and the project's own checks |
| `make signoff` | the six configurations to GDS, the sign-off command and the own checks on each |

The sign-off command is the machine's `signoff`, which the project needs. It reads `signoff/NAME.toml` for each
configuration, with the specification's limits in `signoff/NAME.limits.toml`. The release history lists every
target and own check.

`build/` holds every product and is ignored by git, so it can be a symbolic link to a larger disk. Layouts repeat
exactly at a given `THREADS`, which enters the content stamps, so build and check at one count (`THREADS=8` for a
release).

## Releases

| Release | Commit | Configuration | GDS SHA-256 |
|---|---|---|---|
| 1.0 (base) | b136068 | `pbuf` | `9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7` |
| 1.1 (ECO 1) | 4b20b84 | `pbuf_eco1` | `7f7faa33edc4f89aab3a5ebdb7c889367919ae13bb464724fa2541b914c8b996` |
| 1.2 (1.25 GHz grade) | 5578591 | `pbuf_1g25` | `4e8402ce509e00803eaab3f54fb7d5533c2d6db089a8d1a8895306f0d127e9af` |
| 1.3 (1.25 GHz, for power) | 288bb29 | `pbuf_1g25_lp` | `e6c9f3b796c2192b9f9538e2db58c779d69423f363a3bc06458493bf125c8824` |
| 1.4 (square derivative) | 00a6114 | `pbuf_sq` | `d1140bfa5c9ac162fa4f9e6239c8fd7f7a3bc881e95125327515f066ff47b971` |
| 1.5 (half-width memory derivative) | cbb4160 | `pbuf_m64` | `9320262286ae3d554acc62ceadd09ca58b838712acb3bc2d92e8042e6fb46765` |
| 1.6 (ECO 2, DEFERRALS and spares) | bb10872 | `pbuf_eco2` | `70a75990e4fb769e93094a965992a46f7bd6d1070060c000806d34feaf0621cc` |

Releases 1.0 to 1.2 rebuilt exactly from commits 288bb29, 00a6114 and cbb4160, release 1.3 from 00a6114 and
cbb4160, and release 1.4 from cbb4160. The GDS has
zero dates, and only release 1.0's first build at b136068, which kept its write time, had another hash.

## Tools

The synthesis, layout, simulation and equivalence tools are named only in `tools/`, and
[tools/README.rst](tools/README.rst) gives their versions and the tool that runs each step.
