Release 1.4, floorplan candidate A: tile 0 in the south row
===========================================================

Run sq_candidate_a (commit 62152d6) placed the square derivative with the tiles in the order that starts the lane
chain in the south row: tile 0 south-west, tile 1 north-west, tile 2 north-east and tile 3 south-east
(``flow/settings_sq_candidate_a.tcl``, built with ``make sq-place SQ_DIR=build/sq_a
SQ_SETTINGS=flow/settings_sq_candidate_a.tcl THREADS=8``). Everything else is the released flow. The figures are
those of the placed design, with its global route, at SS in the functional mode, with scan flops, clock gates, the
constraints' derates and 27 ps of setup uncertainty in (``make sq-paths PATHS_STAGE=place``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate A
   * - worst setup slack by class (ps)
     - SRAM input +69.5, queue-manager input +78.1, grant +107.1, bank-choice loop +116.0
   * - global route
     - no overflow; tightest area 119% of what detailed routing can fill, 0.6% of the die above 100%
   * - wire length
     - 1,043,525 um
   * - nets over the keep-out on M6 (budget 700)
     - 447
   * - nets over the busiest macro on M6, south and north row (budget 680)
     - 513, 528
   * - bus plan check
     - FAIL (1): four request wires over their repeater allowance
   * - area after placement
     - 31,875 um2, 49% utilization

.. code-block:: text

   over: read request, u_request_station.out_data[20]$_DFF_P_ to u_tile_2._11653_, 4 repeaters over 35.1 um
   over: read request, u_request_station.out_data[21]$_DFF_P_ to u_tile_3._11608_, 4 repeaters over 32.9 um
   FAIL: request, station to tiles (23 to 135 um): 4 wires hold more repeaters than their length allows

The request fan-out tree of those wires serves all four tiles from the station beside the keep-out, and its
trunk toward the far tiles gave four short paths to the near east tiles one repeater more than their length allows.

An earlier build of this candidate, from the working tree before commit b09ab74 with the same floorplan and
placement scripts, was taken through the clock tree, routing and the routed ECO. Sign-off's slack check then read
+36.4 ps of setup at SS and +2.9 ps of hold at FF, with no routing violation. That layout is not rebuilt by the
release flow.

``pbuf_sq_candidate_a.png`` is the placed design drawn by ``flow/picture.tcl`` at 0.25 um a pixel: SRAMs green, the
keep-out dark red, the station boxes grey. The router's congestion map was not drawn, because the open viewer's heat
map stayed empty in batch mode; the congestion figures above are the global router's own report.
