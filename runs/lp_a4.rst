Release 1.3, attempt 4: corrected lane gate, hold margin in the routed ECO
=========================================================================

Run lp_a4 (commit 14fe0ad's RTL, with the routed ECO's hold margin and slew repair after power recovery) took the
lane gate whose enable reads all four copies of each select (review finding V1), padded the routed ECO's ends to
2 ps of hold and kept the ECO going while any end missed hold, and repaired slew after the power recovery.

.. list-table::
   :header-rows: 1

   * - Figure
     - lp_a3
     - lp_a4
   * - power, estimate (mW)
     - 133.99
     - 135.66
   * - registers / logic / clock / hold (mW)
     - 16.89 / 20.09 / 4.61 / 0.17
     - 16.85 / 21.31 / 5.06 / 0.18
   * - hold buffers
     - 1,035
     - 1,195
   * - setup / hold at the flow's routed timing (ps)
     - +13.60 / +0.29
     - +10.49 / +2.02
   * - SLVT
     - 4.3%
     - 8.1%
   * - standard cells, area (um2)
     - 54,548, 9,445.4
     - 55,430, 9,551.9

The hold margin came back, but the power rose by 1.67 mW against lp_a3, and the cause was the clock tree, not the
corrected gate. By the tree builder's report at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Latency (ps)
     - Skew (ps)
     - Wire (um)
   * - lp_a3
     - 862
     - 302.9 to 339.5
     - 36.6
     - 35,329
   * - lp_a4
     - 1,079
     - 288.4 to 403.8
     - 115.4
     - 36,802

The builder spends skew on setup where no limit bounds it, and on this placement it spent 115 ps. That put 217 more
leaf buffers in the tree (+0.24 mW), and setup repair then added 313 repair buffers and larger gates (+1.06 mW in
logic) and 2,100 more SLVT cells. Fix for attempt 5: the level's tree is held to 40 ps of skew
(``clock_tree_options``), about what lp_a3's tree came to on its own.
