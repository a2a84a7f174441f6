Release 1.5, floorplan candidate B: banks split by bits
=======================================================

Run m64_candidate_b (the working tree of commit fc39469, with the level's settings then naming ``split``; now
``flow/settings_m64_candidate_b.tcl``) laid out the half-width derivative with each tile's west column holding the
low halves (``half_0``, bits 0 to 63) of its four banks and its east column their high halves, bank 0 at the south,
every pin edge facing the channel. It was taken through placement with its global route and through the clock tree
stage, with ``make m64-place`` and ``make m64-stage-cts`` at ``THREADS=8``. The figures are at SS in the functional
mode, with scan flops, clock gates, the constraints' derates and 27 ps of setup uncertainty in, on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate A (run m64_candidate_a)
     - Candidate B
   * - worst setup slack at placement by class (ps)
     - SRAM input +49.0, queue-manager input +72.9, other +79.3
     - SRAM input +39.4, queue-manager input +94.6, other +99.0
   * - global route at placement: edges over capacity (all with free tracks), tightest area
     - 45 edges by 45 tracks, 124% at (177.8, 145.9)
     - 24 edges by 25 tracks, 124% at (177.8, 130.0)
   * - M6 usage by the global route
     - 36.7%
     - 35.5%
   * - wire length at placement
     - 1,271,553 um
     - 1,259,288 um
   * - nets over the keep-out on M6 (of 1,278 tracks)
     - 539
     - 522
   * - repeaters by bus: ingress, request, egress, handles (budgets 1,400, 470, 3,600, 340)
     - 760, 220, 28, 168
     - 917, 210, 13, 168
   * - bus plan check (release 1.1's, generalized to the halves)
     - PASS
     - FAIL (1): four request wires with five repeaters on about 114 um, where 2 + 2 are allowed
   * - floorplan check at the floorplan and place stages
     - PASS, 46.29% starting utilization
     - PASS, 46.29%
   * - register tree: latency, skew
     - 317.2 to 362.8 ps, 45.6 ps
     - 310.4 to 366.0 ps, 55.6 ps
   * - setup and hold after the clock tree stage's repair
     - +3.08 ps, +2.46 ps
     - +2.00 ps, +2.55 ps
   * - hold buffers at the clock tree stage
     - 862
     - 1,005
   * - SRAM leads after the stage's mend of both windows, SS; FF
     - 31.1 to 40.9 ps; 20.0 to 27.7 ps, all 32 in both windows
     - 31.3 to 46.9 ps; 16.7 to 31.0 ps, three banks outside the FF window
   * - lead between a bank's two halves
     - within 0.2 ps (pins 42.48 um apart, one above the other)
     - within 0.4 ps (pins about 22 um apart, across the channel)

The four request wires that miss the bus plan all carry ``u_request_station.out_data[21]`` to AND5 gates of tiles 2
and 3 (``u_tile_2._11584_``, ``u_tile_2._11531_``, ``u_tile_3._11592_``, ``u_tile_3._11540_``), which placement set
at x = 243 to 244 um in the north strip above tile 2's channel. In B each bank's address and enables reach both
columns, so its request gates drift to the middle of the tile, and tiles 2 and 3 swap about 80 request gates each in
the north strip (release 1.3 shows the same swap).

B was not chosen: it misses the bus plan, and it has 10 ps less slack at placement and 1 ps less after the tree, a
tree with 10 ps more skew, 143 more hold buffers and three banks outside the FF lead window before the routed ECO.
Its wire is 1% shorter and its global route less crowded, with the same tightest area. The picture
``pbuf_m64_candidate_b.png`` is its placed design.
