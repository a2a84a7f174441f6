Release 1.3, attempt 1: lane register gate, hold with delay cells, power recovery
=================================================================================

Run lp_a1 (commit 2afd12e, layout from commit 2afd12e's flow) laid out the power level with three levers of the
baseline (run lp_baseline): the clock gate on each tile lane's ``own_data`` register, hold repair with the HB delay
cells alone, and power recovery above 20 ps of setup on the global routes.

The first try of the hold lever freed the HB cells but left the plain buffers free too, and repair still chose RVT
BUFx2 and BUFx4 (1,404 and 684 of 2,088 at the clock tree stage). A session on that database that barred every
buffer but the HB cells padded 806 ends with 805 HB1xp67 and 75 HB2xp67, so the level's hold repair now bars the
plain buffers while it runs (``flow/hold.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - lp_a1
   * - power, estimate (mW)
     - 138.98
     - 136.17
   * - registers / logic / clock / hold (mW)
     - 19.71 / 20.38 / 5.48 / 1.21
     - 18.44 / 20.09 / 4.97 / 0.46
   * - hold buffers
     - 4,606
     - 3,036
   * - setup / hold at the flow's routed timing (ps)
     - see signoff_rel6
     - +10.30 / +6.17
   * - SLVT
     - 6.9%
     - 3.4%
   * - standard cells, area (um2)
     - 58,175, 9,863.7
     - 56,816, 9,692.1

.. code-block:: text

   power with the SRAM term: 136.17 mW
   hold buffers: 3036, limit 3210
   input port 1023, SRAM input 159, scan 68, register to register 1786
   HB1xp67_R 2183, HB2xp67_R 279, HB3xp67_R 362, HB4xp67_R 100, plain buffers 112

The lane gate took 1.28 mW off the registers and 0.5 mW off the clock tree, and the delay cells 0.75 mW off hold.
The plain buffers among the hold cells come from the setup repair's own hold step, which runs outside
``repair_hold``. All 16 SRAM leads came out of routing at 32.8 to 44.8 ps, and the routed ECO moved none.

The estimate missed the goal of 135.5 mW by 0.67 mW, so attempt 2 adds the largest lever left in the baseline, the
ingress station and launch flops. A session on this layout with the same activity put the 1,108 SDFHx4 flops at
5.20 mW and the same flops as SDFHx2 at 3.78 mW, before the repeaters that repair may add behind them.
