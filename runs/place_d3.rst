First placements of the full netlist
====================================

Both runs place the full netlist on the planned floorplan (die 364.8 x 182.5 um, keep-out of 10.06% of the die at
x = W/3, stacked SRAMs abutting because the 178.2 um core leaves a gap under 14 um), with scan flops swapped in and
stitched by location, clock gates in, ideal clocks, 5% OCV and 27 ps setup uncertainty.

place_d2
--------

The netlist at ``DEFER_DEPTH`` 2 (commit fcd4514) first placed with the four tiles' egress lanes meeting only at
the egress stations. The placer pulled the 512 merge gates, and the lane registers of tiles 1 to 3 with them, to
the bottom of tile 2's channel, and global routing overflowed by 1,936 tracks at x = 180 to 300 um near the south
edge. The RTL then merged each tile's lanes into its eastern neighbour's, so that 516 wires cross each tile
boundary instead of up to 2,064, at the same latency. Overflow fell to about 450 tracks.

The remaining setup misses, -16.9 ps worst and -81.8 ps total over 20 endpoints, were logic: the bank-choice loop
from the read input register's bank decode to the allocator's next bank, and one forward-select flop in tile 0
driving 128 lane muxes through a 22-level buffer tree.

place_d3
--------

At ``DEFER_DEPTH`` 3 (RTL commit 9b30327, 41,649 cells) with setup repair at placement, every endpoint meets:

.. code-block:: text

   +38.0 ps  u_status.stalls[3] -> u_status.stalls[31]          counter carry
   +69 ps    u_rdreq.read_bank[6] -> u_alloc.next_bank[3]       bank-choice loop, about 20 levels
   +73 ps    u_rdreq.read_bank[4] -> u_ingress.ing_ready[3]     same loop

.. list-table::
   :header-rows: 1

   * - Figure
     - place_d2
     - place_d3
   * - WNS (ps)
     - -16.9
     - +38.0
   * - TNS (ps)
     - -81.8
     - 0
   * - Utilization after placement
     - not recorded
     - 49.2% (46.0% at the start)
   * - Global-route overflow (tracks)
     - about 450
     - 409, worst gcell 105% at (288, 6)
   * - SLVT cells
     - 0
     - 0

A fanout limit of 12 in repair had fixed the core reset tree at depth 2, but at depth 3 it built a 60-level
inverter chain (-622 ps), so it was dropped. The placed design meets the bus plan's repeater budgets and the
keep-out crossing count (416 nets on M6 of 1,282 tracks). Two bus-plan rules are not met: four ingress wires hold
one repeater more than their hop allows, and 22 global-route guides of tile 0's lanes leave the south strip near
the keep-out column. Hold was not analysed before the clock tree.
