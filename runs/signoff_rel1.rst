Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a clean checkout of commit 28487d6 (RTL 4d548f5, ``DEFER_DEPTH`` 3) with 8 threads. It
synthesized, laid out the block to GDS through the clock tree, routing and ECO stages, and then ran every check of
``signoff run signoff/pbuf.toml`` with ``--record`` (68 minutes) and the project's own checks.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew25994/A 0.3781 ns (at most 0.32), _56009_/D 0.3553 ns
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL pbuf (not signed off): 27 passed; failed: electrical

The two slow pins are egress lane-chain wires that the router detoured about 250 um around the crowded south ends
of tiles 2 and 3. The ECO stage had left them as its last two misses. Their drivers are already the largest
buffers, and a buffer midway cost 63 ps of setup in a trial, so the lasting fix is to move the lane chain in
placement. Both pins now stand in ``signoff/pending``.

Of the own checks, the floorplan check, the four-state check on RTL and netlist, the scan shift through all 16
chains and the SLVT share passed. The clock check failed on one SRAM (tile 1, bank 2), whose clock leads its tile's
registers by 56.5 ps against 40 +- 10, and the bus-plan check failed on 18 misses. Both stand in ``signoff/pending``.

.. list-table:: First routed block against this run
   :header-rows: 1

   * - Figure
     - signoff_first (ba9cdc1 layout)
     - signoff_rel1
   * - setup slack, func SS
     - +33.9 ps
     - +19.4 ps
   * - hold slack, FF
     - +4.8 ps
     - +2.4 ps
   * - slew misses
     - 364
     - 2
   * - clock skew, port skew
     - 55.6 ps, 26.5 ps
     - 60.7 ps, 26.3 ps
   * - static IR drop
     - 1.24%
     - 1.19% (7.5 mV)
   * - power
     - 123.8 mW
     - 123.6 mW
   * - placed cells, utilization
     - 66,307, 51.5%
     - 64,957, 51.4%
   * - DRC beyond stock, router markers
     - 0, 0
     - 0, 0

Power and IR drop rest on the SRAM's typical-only view and the specified 2 mW for each SRAM, so both are estimates.
