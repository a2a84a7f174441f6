Release 1.3 baseline: where release 1.2's power, hold buffers and clock tree go
==============================================================================

Release 1.2 (level ``pbuf_1g25``, commit 5578591, release run signoff_rel6) signed off at 139.3 mW at the workload,
SS. This record splits that figure and counts the hold buffers and the clock tree, as the starting point of the
power level ``pbuf_1g25_lp``.

Power
-----

Sign-off's power run writes one row per instance. Split by what each cell does, it gives the first column below.
``make power-estimate``, the project's own estimate with the workload's activity from a gate-level run of the
release 1.1 bench, gives the second on the same final layout (commit 8ba565f). Sign-off's total adds 2.23 mW for
each of the 16 SRAMs to the report's own figure, and the estimate does the same.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Sign-off
     - Estimate
   * - SRAMs, from their view
     - 56.84
     - 56.53
   * - registers
     - 19.51
     - 19.71
   * - combinational logic
     - 20.75
     - 20.38
   * - clock tree and clock gates
     - 5.37
     - 5.48
   * - hold buffers (4,606)
     - 1.19
     - 1.21
   * - total of the report
     - 103.66
     - 103.30
   * - with 16 x 2.23 mW
     - 139.34
     - 138.98

Leakage is inside these groups: 2.88 mW (sign-off) and 2.87 mW (estimate), of which 2.06 mW is the SRAMs'. The
estimate reads 0.26% low in total, and every group is within 2%. Compared with release 1.1 at its own 0.888 ns
(run signoff_rel6's pbuf_eco1), the registers, logic and clock tree each scale within 5% of 0.888/0.8, so the grade
spends power as 1.1 does.

The largest single items, from sign-off's rows:

.. code-block:: text

   u_tile_#.own_data[]                     2048 flops   3.569 mW   1.74 uW a flop, D toggles 0.22 a cycle
   u_ingress_station_g#.out_data[]          552 flops   2.651 mW   SDFHx4, 4.80 uW a flop
   u_ingress.group_word[]                   552 flops   2.465 mW   SDFHx4, 4.47 uW a flop
   rebuffer*                               5645 cells   6.076 mW
   clkbuf_leaf_*_clk                        231 cells   3.917 mW

Hold buffers
------------

``make hold-buffers-report`` on the final layouts (commit 8ba565f):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - input port
     - 2,113
     - 2,560
   * - SRAM input
     - 27
     - 83
   * - scan
     - 62
     - 71
   * - register to register
     - 1,008
     - 1,892
   * - total
     - 3,210
     - 4,606

Release 1.2's are RVT BUFx2 (2,749) and BUFx4 (1,551) with a few others. 2,425 came in at the clock tree stage and
2,181 at the routing stage, where one repair put 2,180 buffers on 430 endpoints (``route.log``):

.. code-block:: text

   [INFO RSZ-0046] Found 430 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2180 hold buffers.

Clock tree
----------

``make clock-tree-report`` on the final layouts, arrivals of ``clk`` at the register clock pins, late and rising:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - insertion at SS, min / mean / max (ps)
     - 319.2 / 343.2 / 381.3
     - 307.9 / 343.2 / 403.7
   * - skew at SS, all / central 98% (ps)
     - 62.1 / 41.7
     - 95.8 / 70.7
   * - insertion at FF, mean (ps)
     - 204.2
     - 210.3
   * - skew at FF (ps)
     - 36.3
     - 56.3
   * - tree buffers, levels
     - 859, 10
     - 925, 8
   * - clock wire (mm)
     - 38.8
     - 38.6

At FF the SRAM leads against the SS window scaled by the ratio of the mean insertion delays (24.5 +- 6.1 ps on
release 1.2) put tile 1 bank 0 at 15.8 ps on release 1.2, outside that window, and tile 1's banks 2 and 3 at 15.8 and
30.0 ps on release 1.1 (``make check-clock``, which reports these and does not hold them).
