Release 1.4, floorplan candidate B: tile 0 in the north row (chosen)
====================================================================

Run sq_candidate_b (commit 62152d6) is the released floorplan of the square derivative: tile 0 north-west, tile 1
south-west, tile 2 south-east and tile 3 north-east, the mirror image of candidate A about the middle of the band
(``flow/settings_sq.tcl``, ``make sq THREADS=8``). The figures are those of the placed design, with its global
route, at SS in the functional mode, with scan flops, clock gates, the constraints' derates and 27 ps of setup
uncertainty in, then those of the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate A (run sq_candidate_a)
     - Candidate B
   * - worst setup slack at placement by class (ps)
     - SRAM input +69.5, queue-manager input +78.1
     - bank-choice loop +72.7, SRAM input +84.3, queue-manager input +84.3
   * - global route at placement
     - no overflow, tightest area 119%
     - no overflow, tightest area 119%
   * - wire length at placement
     - 1,043,525 um
     - 1,041,923 um
   * - nets over the keep-out on M6 (budget 700)
     - 447
     - 455
   * - nets over the busiest macro on M6, south and north row (budget 680)
     - 513, 528
     - 527, 535
   * - bus plan check
     - FAIL (1), four request wires over their allowance
     - PASS
   * - repeaters by bus: ingress, request, egress, handles
     - 241, 212, 0, 168
     - 261, 230, 4, 168

The two candidates differ little, as mirror images should. B meets the bus plan where A does not, and has the better
worst slack and the shorter wire, so it was chosen. A's lighter crossings are within what a second placement would
change.

In both candidates placement put the lane output registers and merge gates of all four tiles east of the keep-out
(x = 110 to 146 um), where the read words of the four tiles meet, and not in the tiles' channels. The bus plan was
written for that arrangement, and the check now holds the lane registers and merge gates there. The read stage,
from each tile's SRAMs to the lane registers, runs 14 to 242 um for tile 0 with 1,125 repeaters on its 512 read words
and closes at SS with 129 ps or more to spare on the routed layout (tile 3 the tightest), where the lanes' hop
to the stations has 335.7 ps.

Routed, B's layout came out with no routing violation, and the routed ECO moved one SRAM clock buffer (tile 2 bank
2, from a lead of 50.9 ps at SS to 34.2 ps, 24.5 ps at FF). Sign-off's slack check on it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 327 s
   figures: period_ns=0.888 setup_slack_ns=0.01724 hold_slack_ns=0.002888

The flow's own final report read -0.06 ps of hold at FF on ``qm_rd_row[31]``, where sign-off's extraction reads
+2.89 ps for the block. Hold buffers: 740, none at an SRAM input (657 on input ports, 71 between registers, 12 on
scan). The SRAM leads are 32.9 to 48.0 ps at SS and 19.8 to 28.5 ps at FF, inside both windows
(``make check-clock``). The project's power estimate is 115.11 mW at the workload, of which the SRAMs take 83.10 mW
and the standard cells 32.01 mW.

``pbuf_sq_candidate_b.png`` is the placed design drawn by ``flow/picture.tcl`` at 0.25 um a pixel.
