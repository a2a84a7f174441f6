Release 1.3, attempt 3: hold repair of the missing ends only
============================================================

Run lp_a3 (commit bc03ad6) repaired hold only at the ends that missed the margin, at the clock tree and routing
stages and in the routed ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - lp_a2
     - lp_a3
   * - power, estimate (mW)
     - 135.09
     - 133.99
   * - registers / logic / clock / hold (mW)
     - 16.87 / 20.78 / 4.61 / 0.61
     - 16.89 / 20.09 / 4.61 / 0.17
   * - hold buffers
     - 4,760
     - 1,035
   * - setup / hold at the flow's routed timing (ps)
     - +4.34 / +3.28
     - +13.60 / +0.29
   * - SLVT
     - 8.1%
     - 4.3%
   * - standard cells, area (um2)
     - 58,891, 9,729.5
     - 54,548, 9,445.4

.. code-block:: text

   power with the SRAM term: 133.99 mW
   input port 833, SRAM input 0, scan 9, register to register 193, total 1035

Two things were wrong with this layout. Its RTL was the first version of the lane gate, whose enable read one of
the four copies of each select (review finding V1), and its last ECO round left hold at FF at +0.29 ps, which leaves
sign-off almost nothing. Attempt 4 takes the corrected RTL, pads the routed ECO's ends to the flow's 2 ps hold
margin and keeps the ECO going while any end misses, and repairs slew after the power recovery (review finding V8).
