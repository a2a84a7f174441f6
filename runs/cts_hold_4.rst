Clock tree: SRAM clock wires on the estimated layers
====================================================

Each SRAM's clock comes from a buffer of its own, hung on its tile's branch so that the SRAM leads the tile's
registers by 40 +- 10 ps. The clock tree stage sets that lead on placement estimates, which price clock wires on
M5. In the routed block of commit 842ef08 the SRAM of tile 1, bank 2, led by 56.5 ps on extracted wires, where the
other 15 lay between 35.3 and 44.7 ps.

Cause
-----

That SRAM's lead had been trimmed by place: its buffer stood 10 um west and 26 um south of the clock pin, so that
it drove 36 um of wire into the pin's 25 fF. The router took that wire up to M7 and back down, and the estimate had
priced it as M5, which has half again the resistance:

.. code-block:: text

   - sram_clock_6 ( sram_clock_buffer_6 Y ) ( u_tile_1.g_bank\[2\].u_bank.u_sram.macro clk )
     NEW M7 ( 202704 59856 ) ( * 85712 )
     NEW M6 ( 193164 59856 ) ( 202704 * )

Fix
---

The clock tree stage now gives every SRAM clock net the layers M4 and M5 (the router hook ``hold_net_layers``, with
``sram_clock_layers`` in settings.tcl), the layers the estimate prices. The rule is kept in the database, so the
router of the route stage keeps to it, and the egress lane wires are routed as before. In the routed block below,
the 16 SRAM clock nets use M4 and M5 with their pin access on M1 to M3, and nothing above.

The run is the clock-branch stitch of run cts_hold_3 (RTL commit 4d548f5, ``DEFER_DEPTH`` 3), routed with 8
threads. The clock check was run on the detailed route's own extraction, before the ECO stage:

.. code-block:: text

   clk, all sinks              15774    282.1    327.9    358.7     76.7       45.9
   clk, port registers          1612    302.0    314.9    325.9     23.9       25.9
   1    u_tile_1.g_bank[2].u_bank.u_sram.macro      288.0     335.3     47.3
   check_clock: PASS

.. list-table:: SRAM leads on extracted wires (ps, window 40 +- 10)
   :header-rows: 1

   * - Figure
     - Commit 842ef08
     - Wires on M4 and M5
   * - least lead
     - 31.8
     - 35.1
   * - most lead
     - 56.5
     - 47.3
   * - tile 1, bank 2
     - 56.5
     - 47.3
   * - port registers from the mean
     - 32.4
     - 25.9
   * - setup after detailed route, SS (ps)
     - +36.7
     - +39.2
   * - hold after detailed route, FF (ps)
     - +3.9
     - +3.9
   * - router markers
     - 0
     - 0

Failed or not checked
---------------------

The SRAM of tile 1, bank 2, is still the one that leads most, by 47.3 ps against 41.5 ps on the tree stage's
estimate, because its buffer still stands 31 um from the pin and the extracted M4 and M5 come out a little faster
than the estimate's. A later trim could keep the buffer at the pin and trim by size alone. The check on the final
block after the ECO stage and sign-off's clocks check were not part of this run.
