Egress lane chain: where the lanes cross the macro columns
==========================================================

Run signoff_rel1 failed electrical on two pins over the 0.32 ns slew limit, both egress lane wires that the router
had detoured about 250 um around the south ends of tiles 2 and 3. The layout of commit e8f38a8 (8 threads) showed
the same spot from every side:

.. code-block:: text

   place    [INFO GRT-9011] Tightest area (205.2, 39.9) (207.5, 42.2) um: 122% of what detailed routing can fill
   route    [INFO GRT-9011] Tightest area (228.0, 37.6) (230.3, 39.9) um: 121% of what detailed routing can fill
   eco      round 0 starts with 48 slew and load misses, setup 30.73
            round 3 starts with 5 slew and load misses, setup -91.38
            done, 2 slew and 0 load misses

Cause
-----

The per-tile merge of the plan did not exist in the netlist. Synthesis had flattened the tiles and joined the four
tiles' lane registers of each bit in one four-input gate, which global placement put beside the egress station. A
lane register of tile 1 thus drove its wire all the way to the egress strip, and the registers drifted east after
their loads (tile 1's lane registers spread from x = 188 to 335 um). Tile 3's east column carried three tiles' lanes,
1,548 wires, and the placer packed the lanes of three quarters into the south ends of the channels, where tile 0's
lanes came in from the south strip. Every ECO round rerouted the same crowded nets there, so setup swung between
-91 and +31 ps from round to round.

Fix
---

- Synthesis keeps ``pbuf_tile`` whole, so each tile's merge gates stay in the tile (0c9bfcc).
- Each lane crosses the macro columns in its own quarter of the die's height, the quarter of its station and pins.
  The placement script finds each tile's lane registers and merge gates in the fan-in of the lane's station and
  holds them to a box in the tile's channel: lanes 0 and 3 at the middle of their quarters, lanes 1 and 2 at the
  heights of the keep-out's north and south edges, where tile 0's lanes arrive.
- Tile 0's lane registers for lanes 0 and 1 move to the north strip. Lanes 2 and 3 stay in the south strip.

A first placement with every box at its quarter's middle (run lane_b1 below) left two of tile 0's lane 2 wires
climbing over the keep-out on M6 to reach tile 1's box, which the bus plan forbids. Moving the boxes of lanes 1 and 2
to the keep-out's edge heights (run lane_b3) cleared them.

Congestion map
--------------

Overflow of the global route after the clock tree, summed over windows of 40 x 46 um (H: horizontal, V: vertical
edges), from the router's congestion report:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - e8f38a8
     - lane_b1
     - lane_b3
   * - x 200 to 320, y 0 to 46 (south ends of tiles 1 to 3), H and V
     - 71
     - 0
     - 0
   * - x 0 to 40, y 46 to 92 (ingress strip), V
     - 13
     - 18
     - 7
   * - x 160 to 200, y 92 to 138 (tile 1 channel), V
     - 8
     - 16
     - 15
   * - whole block
     - 92
     - 46
     - 27

The lanes no longer appear in the map. What is left sits where the ingress groups converge on the launch registers
and on the ingress stations in tile 1's channel, and the detailed router cleared it with no marker in every run.

Before and after
----------------

lane_b1 is the lane change alone at 6 threads, and lane_b3 adds the box heights and the strongest scan flop for
the ingress launch and station registers (4 threads). Sign-off figures are from ``signoff run --only
slack,electrical`` on each final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - e8f38a8 and signoff_rel1
     - lane_b1
     - lane_b3
   * - global route overflow, place / route
     - 110 / 92
     - 48 / 46
     - 21 / 27
   * - ECO rounds, slew and load misses at each start
     - 48, 25, 13, 5, 2, 2
     - 0 (rounds 0 to 5)
     - 274, 0
   * - ECO rounds, setup at each start (ps)
     - +30.7, -32.8, +4.1, -91.4, +7.1, +7.1
     - -0.01 in every round
     - -11.4, +2.5
   * - sign-off slew pins over 0.32 ns, worst slew
     - 2, 0.378 ns (rel1)
     - 0, 0.239 ns
     - 0, 0.250 ns
   * - sign-off setup, func SS / shift SS (ps)
     - +19.4 / +201 (rel1)
     - +2.3 / +192
     - +6.8 / +42
   * - sign-off hold, FF (ps)
     - +2.4 (rel1)
     - +1.0
     - +2.5
   * - egress bus repeaters, placed
     - 2,995
     - 48
     - 6
   * - bus-plan check
     - 20 misses (e8f38a8)
     - 3 misses
     - PASS

The 274 misses that start lane_b3's ECO are all on the ``scan_en`` tree that repair had built, not on the lanes,
and one round cleared them. The ECO now settles in one round or none, with no swing of setup between rounds.
Setup at sign-off came out lower than in signoff_rel1 in both runs. Its worst path in lane_b3 is the SRAM write
path in tile 1 from a deferral entry behind its clock gate, whose clock arrives 120 ps after the SRAM's, not a lane
path.

What went unchecked
-------------------

These were partial sign-off runs (slack and electrical), and the runs were at 4 and 6 threads, where the release
flow runs at 8, so the final layout differs in detail. The clock tree, scan and routing changes of the runs
cts_hold_1 to cts_hold_4 were not in these layouts.
