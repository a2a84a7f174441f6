Clock tree: input port registers ahead of the mean
==================================================

After the stitch by clock branch (run cts_hold_3) the scan hops no longer miss hold, and the inputs make nearly all
of what is left: 782 endpoints at FF before repair, worst -31.9 ps. These runs tried to clock the registers behind
the input ports about 20 ps ahead of the mean at SS, inside the 30 ps window of the port budgets. They use the
netlist of RTL commit 4d548f5 (``DEFER_DEPTH`` 3) with 4 threads, arrivals late and rising on placement
estimates.

Cause
-----

An input's minimum delay of 0 counts from the reference register's early arrival, and the capturing register is
timed late. For the worst input at SS the two clock paths were 20 ps apart before derating, and the derate on a
tree of 320 ps added 33 ps:

.. code-block:: text

    300.98 ^ u_tile_0.own_data[125]$_DFF_P_/CLK     (reference, early)
    353.70 ^ u_ingress.port_data[316]$_DFF_P_/CLK   (capture, late)
    -35.05   slack (VIOLATED)

Port registers sat from 17.8 ps ahead of the mean to 8.9 ps after it at SS, so each of them clocked 20 ps ahead
would save 20 to 40 ps there and about half of that at FF.

Tries
-----

The tree builder's ``-latency_as_skew`` with a latency of -20 ps on the input port registers' clock pins put them
26.6 to 8.5 ps ahead of the mean at SS. It did so by delaying the rest: the mean moved 17 ps later, skew rose from
56 to 84 ps, input misses fell from 814 to 693 (worst -27.4 ps), and misses between registers rose from 74 to 253.

The flow step that went into the trial (cts.tcl, kept out of the flow) gave the port registers of each leaf net a
buffer of their own, of the leaf's size, and hung it on the tree net whose arrival, with the stage's delay as last
measured, came nearest 20 ps ahead of the mean, over three rounds. The 50 groups did not settle. The nets within
60 um of a group lie a whole stage (25 to 50 ps) apart, and moving a group changes the load of both its new stage
and its old leaf, so each round's prediction was off by 10 to 20 ps:

.. code-block:: text

   cts: port register round 0, 50 groups, target 313.8 ps, largest miss 33.5 ps
   cts: port register round 3, 50 groups, target 314.4 ps, largest miss 41.6 ps
   cts: input port registers in 50 groups, 314.3 to 344.4 ps against a mean of 334.1 ps

.. list-table:: Before and after the port register step (hold misses at FF before repair)
   :header-rows: 1

   * - Figure
     - Clock-branch stitch only
     - With port registers moved
   * - input port registers from the mean, SS (ps)
     - -16.0 to +6.1
     - -22.2 to +9.0
   * - input port registers from the mean, FF (ps)
     - -8.5 to +9.9
     - -14.7 to +13.6
   * - input misses, worst (ps)
     - 782, -31.9
     - 821, -32.9
   * - input misses at SS, worst (ps)
     - 447, -42.8
     - 526, -42.9
   * - clk skew at SS (ps)
     - 61.3
     - 54.9

The step made the spread wider and the misses more, so it is not in the flow.

What could work
---------------

The lead has to come from the tree's own levels rather than from hanging leaves elsewhere. Two ways are left:
a tree of its own for the port registers, built with ``clock_tree_synthesis -clk_nets`` under one buffer that is
hung a known number of levels above the leaves, or a limit on the tree's latency together with
``-latency_as_skew``, so that the builder makes the port registers early instead of the rest late. Either would
need the sign-off clocks check on a routed block, since its window is judged at every corner.

Failed or not checked
---------------------

The trial was stopped before repair, so its hold buffer count, setup, area and power after repair were not
measured.
