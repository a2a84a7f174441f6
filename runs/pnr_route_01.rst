Routing, ECO and the first sign-off of the routed block
=======================================================

These runs take the clock tree database through global and detailed routing, an ECO stage on the routed database,
fill and the GDS merge, and then run sign-off's slack and electrical checks on the final DEF. All use the netlist
of RTL commit 4d548f5 (42,245 cells at ``DEFER_DEPTH`` 3). Timing is at SS with 5% OCV and 27 ps setup
uncertainty on extracted parasitics, hold at FF, in the functional mode unless a line says otherwise.

Global route
------------

With the platform's adjustment of 0.25 on every layer, global routing of the first tree left 479 tracks over the
adjusted capacity, almost all on M6 at the south ends of tiles 2 and 3. East-west wires can cross a macro column
only on M6 or along the die's edges, and the lane chain of the egress bus crosses three columns near the south
edge. M6 and M7 have no pins and route easily in detail, so they now lose 0.10 of their capacity and M2 to M5 keep
0.25. That left 23 tracks.

Two other fixes were tried and dropped. Holding each tile's lane output registers at the height of their lane's
station raised the overflow to 11,849 tracks, because the lanes then left tiles 2 and 3 over the macros at every
height at once. Blocking M2, M4 and M6 in the die margins raised it to 51, since those margins take some of the
load off the macros' corners. The global route of the runs below ends with some edges over the adjusted capacity
by one track each, and none short of real tracks:

.. code-block:: text

   [INFO GRT-9010] 94 gcell edges exceed the adjusted capacity by 105 tracks; all have free tracks.

Detailed route
--------------

Eight M4 spacing markers stayed at the end of the first detailed route, one in each macro column, where the north
macro's lowest pin (``rd_out[0]``, 0.048 um above its edge) sits against the south macro's M4 obstruction:

.. code-block:: text

   Metal Spacing  net:_16908_ inst:u_tile_0.g_bank[0].u_bank.u_sram.macro
                  bbox = (40.8340, 86.1600) - (40.8580, 86.2080) on Layer M4
   [WARNING DRT-9910] 8 violations are left after 8 rounds; this layout does not close.

The stacked macros now stand 0.48 um apart, with no rows between them, and the router's check finds no marker
(``check_drc: 0 violations``). The floorplan check holds the gap.

Sign-off and ECO
----------------

Sign-off's slack check passed on the first routed block (commit f463bd7), and its electrical check failed:

.. code-block:: text

   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 364 pins over; worst u_tile_2.own_data[289]$_DFF_P_/SE 0.468 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid[1]
   PASS  slack        36 of 36 items passed

Of the 364 pins, 320 were SE pins. ``scan_en`` is a constant in both modes, so no repair before had looked at its
net, nor at ``test_mode``'s. The rest were lane wires whose detailed routes came out longer than their global
ones. The port fault was a gate that setup repair had hung on ``ing_valid[1]`` beside the port's own buffer.

The ECO stage (flow/eco.tcl) now runs between routing and finish. It lifts the test controls' case analysis while
it counts and repairs slew and load on extracted wires, gives such port loads a buffer of their own, sizes each SRAM
clock buffer again on the extracted wires, and repairs setup or hold only where they miss. It reroutes the changed
nets and repeats on fresh extraction until no limit is broken, five rounds at most. Global route now keeps a 20%
slew margin as well. On commit d53f2ee the rounds went from 15 slew misses to 17, 4 and 2, and sign-off then
passed both checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.888 setup_slack_ns=0.004702 hold_slack_ns=0.002985

.. list-table:: Routed block before and after the ECO stage (flow figures, sign-off's in brackets)
   :header-rows: 1

   * - Figure
     - f463bd7, no ECO
     - d53f2ee, with ECO
   * - setup, func SS (ps)
     - +24.2 (+33.9)
     - -5.5 (+4.7)
   * - hold, func FF (ps)
     - +5.0 (+4.8)
     - +3.0 (+3.0)
   * - hold margin in repair (ps)
     - 5
     - 2
   * - slew misses at SS, sign-off
     - 364
     - 0
   * - ports without a buffer, sign-off
     - 1
     - 0
   * - router markers
     - 0
     - 0
   * - standard cells (taps, fill aside)
     - 66,307
     - 65,057
   * - cell area (um2), utilization
     - 33,205, 52%
     - 33,104, 51%

The flow read setup about 10 ps worse than sign-off in both runs, and hold within 0.2 ps. The one path that the
flow saw missing at d53f2ee runs from tile 3's lane register through the merge to egress lane 3's station on
BUFx2 repeaters. The ECO's setup repair now mends it with one cell, +13.4 ps in the flow.

Later ECO rounds
----------------

The next build (commit 28487d6) also sized each SRAM clock buffer again on the extracted wires, and five rounds
ended with two slew misses that sign-off confirmed on detoured lane wires:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst load_slew25994/A 0.3781 ns (at most 0.32), _56009_/D 0.3553 ns
   figures: period_ns=0.888 setup_slack_ns=0.019372 hold_slack_ns=0.002394

Both nets run from the bottom of tile 2's channel to the bottom of tile 3's, 42 um apart, and the detailed route
takes 250 um (43 fF) to get past the crowded south ends of the two macro columns. Their drivers are already
BUFx12f. A buffer halfway along such a wire was tried (commit 126ef30), but the midpoint lies on a macro, the buffer
was legalized back into a channel, and the lane chain lost 63 ps of setup. Re-hanging the SRAM of tile 1 that
routing left 56 ps ahead also moved the lane chain's routes. Both steps were taken out again (commit 842ef08).

The ECO rounds swing setup by tens of picoseconds, because every round reroutes nets at the same crowded spot and
the next round's setup repair mends it. The stage ends on the last round's repair:

.. code-block:: text

   eco: round 1 starts with 25 slew and load misses, setup -32.77
   eco: round 2 starts with 13 slew and load misses, setup 4.07
   eco: round 3 starts with 5 slew and load misses, setup -91.38
   eco: round 4 starts with 2 slew and load misses, setup 7.06
   eco: done, 2 slew and 0 load misses

.. list-table:: Routed block at commit 842ef08 (flow figures on extracted wires)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func SS / FF (ps)
     - +7.1 / +207.1
   * - setup, shift SS / FF (ps)
     - +210.3 / +502.1
   * - hold, func and shift, SS / FF (ps)
     - +9.6 / +3.9
   * - TNS (ps)
     - 0
   * - global route, over the adjusted capacity
     - 92 tracks on 85 edges, none short of tracks
   * - router markers, check_drc
     - 0, 0
   * - wire length, vias
     - 1,221,390 um, 821,827
   * - standard cells (taps, fill aside), SLVT
     - 64,948, none (LVT 34%, RVT 66%)
   * - cell area, utilization
     - 33,092 um2, 51%
   * - clk insertion at SS, registers
     - 280 to 369 ps, mean 334 ps
   * - port registers from the mean
     - 32.4 ps at most
   * - SRAM lead over its tile's registers
     - 31.8 to 56.5 ps (one over 50)

The picture of this build is runs/pbuf_routed.png.

Failed or not checked
---------------------

Only slack and electrical were run. Clocks, routing, antenna, DRC, LVS, power and IR drop are still to be run on
the routed GDS. The project's clock check fails on one SRAM of tile 1, 56.5 ps ahead on extracted wires, because
routing made its buffered wire faster than placement had estimated. The port registers lie up to 32.4 ps from the
mean, over the check's 30 ps, which sign-off's clocks check (5% of the period) has not yet judged. The two
detoured lane wires need room at the south ends of tiles 2 and 3, which only the placement of the lane chain can
give.
