Closure runs with every fix together
====================================

Runs closure_c1 and closure_c2 took the RTL of commit 4e9d9f4 (``DEFER_DEPTH`` 3) from synthesis to GDS with 8
threads, as ``make signoff`` does, with the lane boxes of run lane_b3 and the clock-branch stitch, the ``scan_en``
tree and the SRAM clock layers of runs cts_hold_3 and cts_hold_4. Each was then judged by ``signoff run --only
slack,electrical`` and by the own checks ``make check-layout``, ``make check-clock`` and, on closure_c1, ``make
scan-sim`` and the two view checks.

closure_c1 drew the die at 46% starting utilization, 366.3 x 183.1 um. That is 67,061 um2, over the 66,800 um2 that
the sign-off limits fixed at RTL freeze, because the tiles kept whole in synthesis add 2% of cell area (7,311 um2 of
cells, against 7,156 flat). closure_c2 takes the fixed outline instead (365.0 x 182.8 um, 66,716 um2), which starts
at 46.3%, inside the floorplan check's 0.5 points.

.. code-block:: text

   closure_c2  outline: die 364.986 x 182.790 um, core 360.666 x 178.470 um, utilization 46.3%
               eco: round 0 starts with 0 slew and load misses, setup 27.72
               check_bus_plan: PASS
               check_clock: PASS
   sign-off    func SS setup +0.0298 ns, FF hold +0.0025 ns, worst slew 0.246 ns (limit 0.32)

Before and after
----------------

The first column is the layout of commit e8f38a8, the last before closure (8 threads), with the sign-off figures of
run signoff_rel1 where that layout was not signed off itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - e8f38a8 / signoff_rel1
     - closure_c1
     - closure_c2
   * - sign-off setup, func SS / shift SS (ps)
     - +19.4 / +201 (rel1), +12.6 (842ef08)
     - +13.2 / +155
     - +29.8 / +210
   * - sign-off hold, FF func / shift (ps)
     - +2.4 (rel1)
     - +6.1 / +4.1
     - +2.5 / +2.5
   * - slew pins over 0.32 ns
     - 2 (0.378 ns)
     - 0 (0.256 ns)
     - 0 (0.246 ns)
   * - hold buffers, clock tree stage / routed block
     - 8,766 / 11,349
     - 2,649 / 4,409
     - 1,884 / 3,210
   * - clk at SS on extracted wires, min / mean / max, skew (ps)
     - 279.6 / 333.9 / 369.2, 89.5
     - 299.7 / 346.4 / 397.2, 97.5
     - 295.1 / 343.1 / 381.3, 86.2
   * - port registers, spread and farthest from the mean (ps)
     - 37.4, 32.4
     - 31.3, 24.3
     - 34.6, 22.3
   * - SRAM lead over its tile, least to most (ps, 40 +- 10)
     - 31.8 to 56.5
     - 33.2 to 48.9
     - 30.3 to 49.0
   * - standard cells placed, without taps and fill
     - 64,948
     - 56,700
     - 55,422
   * - cell area after routing, utilization
     - 33,092 um2, 51%
     - 32,565 um2, 50%
     - 32,488 um2, 50%
   * - global route overflow, place / after the tree
     - 110 / 92
     - 18 / 20
     - 10 / 22
   * - bus-plan misses
     - 20
     - 0
     - 0
   * - die
     - 365.4 x 182.8 um
     - 366.3 x 183.1 um
     - 365.0 x 182.8 um

The skew of all sinks includes the SRAMs' planned 40 ps lead, so it is not the registers' skew. Power is a figure of
the whole sign-off and is given for the release run.

What went unchecked
-------------------

These runs had no whole sign-off. The release run, ``make signoff`` on a clean checkout of the flow of closure_c2,
is recorded on its own.
