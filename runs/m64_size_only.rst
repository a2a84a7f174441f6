Release 1.5, fourth layout: the routed ECO mends by buffer size only
=====================================================================

Run m64_size_only (the flow of run m64_lead_memory with a choice that brings more halves inside both windows
winning, and in the level's settings ``eco_sram_tap_reach`` 0 and the buffer sizes BUFx2 to BUFx12f;
``make m64 THREADS=8``) kept each bank's two buffers on the tree net that the clock tree stage chose and let the
routed ECO mend a half only by the size of its own buffer, whose delay from its input to the SRAM's pin it measures
on the routed wires.

The ECO moved four buffers in its first round and none after; two halves ended outside a window:

.. code-block:: text

   eco: final, SRAM u_tile_1.g_bank\[2\].u_bank.u_sram.half_0 lead 49.2 ps, 30.6 ps at FF
   eco: final, SRAM u_tile_2.g_bank\[3\].u_bank.u_sram.half_1 lead 52.0 ps, 31.4 ps at FF

Tile 2 bank 3 showed why no size could mend it. Its two buffers hung on a tree net at 230 ps, 120 ps ahead of the
tile's registers, about 100 um from the net's driver, so each buffer took its input from the slow end of a long new
wire. Timed on the clock tree stage's database, half 0's lead by buffer size was:

.. code-block:: text

   BUFx2 28.4  BUFx3 52.1  BUFx4 52.6  BUFx5 63.3  BUFx6f 75.2  BUFx8 70.9  BUFx10 77.1  BUFx12f 84.8 ps

BUFx2 took 96 ps from input to the SRAM's pin, and no size gave a lead between 30 and 50 ps. The initial choice of
tree net allowed 120 um (``sram_tap_reach``), which release 1.4's 16 macros never used to that length. Setup
+10.64 ps and hold +5.29 ps by the flow's final report.

The fix that followed limits the level's initial choice to tree nets within 60 um of a half's buffer. Laid out so
(run m64_tap_reach, the released settings), the clock tree stage put all 32 leads inside both windows on placement
estimates, and after the routed ECO, which moved two buffers, they were 32.2 to 48.2 ps at SS and 19.1 to 29.7 ps at
FF, with setup +10.15 ps and hold +5.16 ps by the flow's final report.
