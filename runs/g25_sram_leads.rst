1.25 GHz grade: SRAM clock leads on the routed wires
=====================================================

Release run signoff_rel5 (commit 751e712) failed ``check-clock`` on the grade: two of tile 1's SRAMs led their
tile's registers by 25.0 and 52.1 ps at SS on the extracted wires, against the plan's 40 +- 10 ps. Sign-off's
timing of the SRAM paths passed at every corner.

Cause
-----

The clock tree stage hangs each SRAM's buffer on a tree net, sizes it and may move it toward the net's driver, all
on placement parasitics, and it had put these two at 29.4 and 39.4 ps. A session on the routed database of the
same layout with the ECO stage's first extraction (commit 751e712's flow, ``build/1g25/pnr/route.odb``) showed:

.. code-block:: text

   u_tile_1.g_bank[0]: sram_clock_buffer_4 BUFx2_ASAP7_75t_L, 14 um from the pin, on clknet_leaf_11_clk
                       A 229.8 ps, Y 321.6 ps, clk 331.5 ps; edge at Y 176.7 ps, at the pin 133.7 ps
   u_tile_1.g_bank[2]: sram_clock_buffer_6 BUFx6f_ASAP7_75t_L, 51 um from the pin, on clknet_leaf_14_clk
                       A 231.8 ps, Y 268.7 ps, clk 304.4 ps; edge at Y 79.1 ps, at the pin 94.2 ps

Bank 0's buffer, the smallest size, takes 102 ps from its input to the SRAM's pin with a slow edge, and a slow edge
makes the delay follow every femtofarad of the extracted wire. Bank 2's buffer drives a 51 um wire, which the tree
stage's trim had set on an estimate. Tile 1's register mean also came out 9 ps later routed than estimated.

Fix
---

The grade's routed ECO measures every lead on its own extraction in each round (``flow/sram_leads.tcl``, where the
grade's settings set ``eco_sram_lead_margin``). An SRAM whose lead lies more than 9 ps from 40 ps gets the buffer
size and input net that come nearest: the delay from the buffer's input to the SRAM's pin is measured at each size
of ``sram_clock_buffer_sizes`` on the buffer's present wires, and the arrival on another tree net is that at the
net's nearest pin to the buffer, within 40 um, plus a wire term. The round's incremental routing wires the change
and the next round measures again. A round whose misses it cannot mend does not keep the ECO going.

Attempts, each an ECO stage on signoff_rel5's routed database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rule
     - Tile 1 bank 0
     - Tile 1 bank 2
     - Outcome
   * - A
     - any tree net within 120 um of the pin by its driver's arrival and the tree stage's wire term, 5 ps margin
     - 25.0, then 18.6 ps
     - 52.1, then 56.4 ps
     - worse: the driver's arrival and a long new wire mispredicted by up to 10 ps, and three more SRAMs moved
   * - B
     - nets within 40 um of the buffer by their nearest pin's arrival, size kept, 2 ps margin
     - 25.0, then 26.0 ps (predicted 31.6)
     - 52.1, no net within 40 um nearer
     - no SRAM in the window that was out of it
   * - C
     - as B, with each buffer size measured, 2 ps margin
     - 25.0, then 34.6 ps (predicted 38.5)
     - 52.1, then 43.9 ps (predicted 39.5)
     - all 16 within the window; tile 2's banks 0 and 2 at 48.1 ps were moved too, one to 49.0 ps, and the ECO
       ran its five rounds on a miss that it could not mend
   * - C, 1 ps margin and the stop rule (committed, 91b8a20)
     - as C
     - 34.6 ps, BUFx6f_ASAP7_75t_L on clknet_4_7_0_clk
     - 43.9 ps, BUFx2_ASAP7_75t_L on clknet_leaf_3_clk
     - one round of change; setup +10.05 ps by the router's extraction

``make 1g25-stage-check-clock`` on the committed flow's layout (working build, the layout of commit 91b8a20's flow):

.. code-block:: text

   tile sram                                      arrival tile mean     lead
   0    u_tile_0.g_bank[0].u_bank.u_sram.macro      298.1     340.0     41.9
   0    u_tile_0.g_bank[1].u_bank.u_sram.macro      294.8     340.0     45.3
   0    u_tile_0.g_bank[2].u_bank.u_sram.macro      297.3     340.0     42.7
   0    u_tile_0.g_bank[3].u_bank.u_sram.macro      295.8     340.0     44.3
   1    u_tile_1.g_bank[0].u_bank.u_sram.macro      322.9     357.6     34.6
   1    u_tile_1.g_bank[1].u_bank.u_sram.macro      314.8     357.6     42.8
   1    u_tile_1.g_bank[2].u_bank.u_sram.macro      313.7     357.6     43.9
   1    u_tile_1.g_bank[3].u_bank.u_sram.macro      314.5     357.6     43.0
   2    u_tile_2.g_bank[0].u_bank.u_sram.macro      296.0     344.1     48.1
   2    u_tile_2.g_bank[1].u_bank.u_sram.macro      297.4     344.1     46.8
   2    u_tile_2.g_bank[2].u_bank.u_sram.macro      296.0     344.1     48.1
   2    u_tile_2.g_bank[3].u_bank.u_sram.macro      297.0     344.1     47.1
   3    u_tile_3.g_bank[0].u_bank.u_sram.macro      299.6     339.8     40.2
   3    u_tile_3.g_bank[1].u_bank.u_sram.macro      297.5     339.8     42.3
   3    u_tile_3.g_bank[2].u_bank.u_sram.macro      296.4     339.8     43.4
   3    u_tile_3.g_bank[3].u_bank.u_sram.macro      297.3     339.8     42.6
   check_clock: PASS

Tile 2's banks 0 and 2 moved from 45.5 to 48.1 ps: their buffers share clknet_leaf_14_clk with tile 1's bank 2 buffer
before, which the ECO took off that net. They lie 1.9 ps inside the window, and the ECO leaves leads within 9 ps of
40 alone. Releases 1.0 and 1.1 set no margin; release 1.0's layout was rebuilt from its ECO stage to its GDS hash.
