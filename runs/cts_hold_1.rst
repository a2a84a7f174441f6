Clock tree: less insertion delay
================================

An input's hold is counted from the reference register's early arrival to the capturing register's late one, and
the 5% derate on each side costs about a tenth of the tree's insertion. These runs tried trees with less
insertion on the placed database of the committed flow (RTL commit 4d548f5, ``DEFER_DEPTH`` 3, 4 threads). Each
tree was built in one session on the same placement, with the SRAMs off the tree, and the constraints were read
again on it. Arrivals are late and rising on placement estimates, hold misses are counted before any repair, and
no repair or routing followed.

Where the insertion goes
------------------------

The tree from the south pin has 7 to 9 levels. The latest register's clock path at SS spends 140 ps in the root
and the first two levels (BUFx16f, each driving up to 40 fF of wire across the die) and 45 to 60 ps in each level
below:

.. code-block:: text

      30.59   42.79 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
      39.88   82.67 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
      58.07  140.74 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
      ...
      44.24  338.46 ^ clkbuf_leaf_30_clk/Y (BUFx8_ASAP7_75t_L)

Trees tried
-----------

.. list-table:: Trees on one placement (ps; hold misses at FF before repair)
   :header-rows: 1

   * - Tree
     - Mean at SS
     - Skew SS / FF
     - Input port misses, worst
     - Scan hop misses
   * - LVT, as committed
     - 343.5
     - 55.6 / 53.6
     - 814, -35.9
     - 1,539
   * - LVT, ``-max_skew 25``
     - 375.8
     - 30.7 / 32.9
     - 856, -40.1
     - 2,089
   * - LVT, ``-load_ratio 0.8`` (leaf slew aim 50 ps)
     - 314.6
     - 38.4 / 38.2
     - 853, -40.1
     - 629
   * - SLVT buffers
     - 300.9
     - 42.6 / 58.1
     - 814, -33.9
     - 865
   * - SLVT buffers, ``-max_skew 25``
     - 307.2
     - 42.9 / 41.0
     - 850, -41.0
     - 1,854

A bound on skew makes the builder delay the early branches, so the mean moves later and the input misses grow.
SLVT buffers take 12% off the insertion and a leaf slew aim of 50 ps takes 8%. Neither changes the number of
input misses, and the worst moves by 2 ps at most. At FF the tree is about 200 ps, so 40 ps less insertion at SS
saves only some 2 ps of derate there, while the capturing register's place against the reference register
counts in full. Scan hop misses follow the skew, and the stitch by clock branch (run cts_hold_3) takes those away
whatever the tree.

None of these trees went into the flow. SLVT clock buffers would cost leakage for no hold buffer saved, and the
lower slew aim would need the clock slew checked at TT (at most 60 ps) on routed wires first. The root stays at
the south pin, since a trunk to the middle of the die adds the same distance that it saves.

Failed or not checked
---------------------

The trees were not repaired, routed or taken through the SRAM clocks, so their setup, area and power after repair
are unknown. Layers for the trunk and the gated branches were not tried.
