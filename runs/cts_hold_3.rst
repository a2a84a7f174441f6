Clock tree: scan chains by clock branch and a planned scan_en tree
==================================================================

These runs take the netlist of RTL commit 4d548f5 (``DEFER_DEPTH`` 3) through the layout stages with 4 threads.
Arrivals are late and rising at SS, on placement estimates at the clock tree stage and on global routes at the
route stage. Hold misses are counted right after the tree, before any repair, over both modes at both corners.

Cause
-----

Of the 8,766 hold buffers that the clock tree stage added, 6,912 stood in front of scan inputs. The chains were
stitched by location after the first global placement, in stripes 10 um wide, so a QN to SI hop often joined
two registers on different branches of the tree. Such a hop has no logic, the timer credits only the common part
of the two clock paths, and a capture behind a clock gate comes some 20 ps later. Before repair, 1,605 of the
2,515 endpoints that missed hold at FF were such hops:

.. code-block:: text

   hold misses func_fast: input_port 815 (-34.18), scan_hop 1605 (-29.05), other_register 95 (-11.47)

``scan_en`` had no planned tree. Timing-driven global placement buffered it for fanout, and the placement stage's
repair went on from there, so it reached the SE pins through up to 19 levels and 963 cells.

Fix
---

The clock tree stage now stitches the chains again once the tree and the SRAM clocks stand
(``scan_order clock_branch`` in flow/scan_stitch.tcl). The tree is walked from the clock port. The flops of one
leaf net stay together, in nearest-neighbour order, and at each net the later branches come first, so the hop
from one branch to the next runs from a later clock to an earlier one. The 15 core chains take equal runs of that
order, as before, and the ring chain keeps the ring clock's tree. Buffers that the placement stage had put on the
old scan wires and that now drive nothing are removed (88 of them). Chain lengths are unchanged, 1,049 or 1,050
flops on chains 0 to 14 and 184 on chain 15.

At placement, the fanout buffers of ``scan_en`` are taken out and the stitch builds a tree instead. The 15,985 SE
pins are halved by location until a group holds at most 32 pins. A BUFx4 drives each group, a BUFx6f drives eight
such groups, and above that a BUFx8 drives each half, so that no wire spans more than half of its region. The tree
has 8 levels and 639 buffers, all marked dont_touch, and the placement stage's repair found no slew or load miss on
it.

.. code-block:: text

   scan: scan_en drives 15985 pins through 639 buffers in 8 levels
   scan: 88 buffers left without loads by the new order removed
   hold misses func_fast: input_port 782 (-31.94), other_register 40 (-8.77), scan_hop 3 (-6.31)
   hold misses shift_slow: scan_hop 3 (-54.00), input_port 447 (-42.84)

The few hops that still miss are the ports' own: scan_in to the first flop of a chain, whose input delay counts
from the mean like any other input.

Results
-------

.. list-table:: Before and after (flow figures, 4 threads)
   :header-rows: 1

   * - Figure
     - Location order (committed flow)
     - Clock-branch order
   * - hold buffers after the tree stage
     - 8,766
     - 2,446
   * - hold buffers after repair on global routes
     - 11,349
     - 3,216
   * - endpoints missing hold before repair, FF
     - 2,515
     - 825
   * - setup after the tree stage's repair (ps)
     - +41.2
     - +3.4
   * - setup after repair on global routes, SS (ps)
     - -14.2 (TNS -30.3)
     - -13.0 (TNS -13.0)
   * - hold after repair on global routes, FF (ps)
     - +3.9
     - +3.8
   * - clk insertion at SS, placement estimate (ps)
     - 327 / 347 / 386, skew 59
     - 312 / 336 / 373, skew 61
   * - input port registers from the mean, SS / FF (ps)
     - -17.8 to +8.9 / -8.7 to +14.5
     - -16.0 to +6.1 / -8.5 to +9.9
   * - cell area after the tree stage (um2)
     - 32,802
     - 32,294
   * - standard cells after the tree stage (taps aside)
     - 61,638
     - 55,023
   * - scan wire, flop to flop (um)
     - 54,339
     - 45,508
   * - ``scan_en`` levels, cells
     - 19, 963
     - 8, 639
   * - power at TT, vectorless (mW)
     - 106.6
     - 119.4

The committed flow's figures on global routes come from its 8-thread route log; the clock-branch run's come
from the same steps at 4 threads. Setup after the tree stage's repair came out lower, but it met, and on global
routes both runs end at the same place.

Failed or not checked
---------------------

The vectorless power estimate rose by 13 mW, and it rises by the same amount when only the chains of the committed
layout are stitched again, with 6,912 fewer buffers and a shorter scan wire. It follows how the estimator carries
activity from QN along the chains, not the layout, and needs the workload's activity to be judged. The scan shift
check passed on the tree stage's netlist (all 16 chains, 256-bit pattern). The own checks read the placement
stage's netlist by default, which no longer holds the final chain order.
