Release 1.3, attempts 5 and 6: the clock tree bounded
=====================================================

Runs lp_a5 and lp_a6 took lp_a4's flow with the clock tree held to 40 ps of skew, lp_a6 also with leaf clusters of up
to 32 sinks within 60 um (commit 5bd7d20). Three trees were built by hand on lp_a5's placement first, each a clock
tree stage of its own, and judged by the estimate at that stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Skew (ps)
     - Clock tree (mW)
     - Estimate at the stage (mW)
   * - no bound (as lp_a4)
     - 1,079
     - 115.4
     - 5.08
     - 132.87
   * - 40 ps (lp_a5)
     - 1,118
     - 35.8
     - 5.01
     - 132.89
   * - 40 ps, clusters of 32 within 60 um (lp_a6)
     - 956
     - 40.1
     - 4.62
     - 132.46

The bound alone made the tree balanced but no smaller, since the builder then fills small clusters. With the
larger clusters it came out with 123 fewer buffers and 0.4 mW less, and the whole layouts gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - lp_a5
     - lp_a6
   * - power, estimate (mW)
     - 135.07
     - 135.38
   * - registers / logic / clock / hold (mW)
     - 16.88 / 20.74 / 4.99 / 0.19
     - 16.92 / 21.29 / 4.62 / 0.28
   * - hold buffers
     - 1,162
     - 1,358
   * - setup / hold at the flow's routed timing (ps)
     - +0.73 / +2.31
     - +9.32 / +2.33
   * - SLVT
     - 5.0%
     - 6.6%

The tree's gain stood, but repair on the global and detailed routes spent it again in the logic (21.29 mW against
lp_a3's 20.09), and lp_a5's ECO ended at +0.73 ps after five rounds. Repair prices area and time, not power, so
attempt 7 (runs lp_p1 to lp_p3) has placement and repair price the workload's power too.
