Release 1.5, first layout: one clock buffer for both halves of a bank
=====================================================================

Run m64_shared_clock (the flow of commit ef146fc and the level's files of commit f0b57e7, ``make m64 THREADS=8``)
took candidate A (halves stacked) to GDS with one clock buffer for each bank, placed halfway between its two halves'
clock pins (42.48 um apart, one above the other) and driving both.

At the clock tree stage, on placement estimates, a bank's two halves led their tile's registers within 0.2 ps of
each other. On the routed and extracted wires they did not:

.. code-block:: text

   eco: final, SRAM u_tile_0.g_bank\[2\].u_bank.u_sram.half_0 lead 37.4 ps, 25.0 ps at FF
   eco: final, SRAM u_tile_0.g_bank\[2\].u_bank.u_sram.half_1 lead 30.6 ps, 18.7 ps at FF
   eco: final, SRAM u_tile_1.g_bank\[0\].u_bank.u_sram.half_0 lead 36.2 ps, 24.8 ps at FF
   eco: final, SRAM u_tile_1.g_bank\[0\].u_bank.u_sram.half_1 lead 29.5 ps, 17.8 ps at FF
   eco: final, SRAM u_tile_2.g_bank\[3\].u_bank.u_sram.half_0 lead 30.7 ps, 27.3 ps at FF
   eco: final, SRAM u_tile_2.g_bank\[3\].u_bank.u_sram.half_1 lead 24.3 ps, 21.6 ps at FF

Four banks split by 4.4 to 6.8 ps, and two halves fell outside the windows (tile 1 bank 0 half 1 at 29.5 ps SS and
17.8 ps FF, tile 2 bank 3 half 1 at 24.3 ps SS). The routed net ``sram_clock_4`` shows why: its branch down to
half 0 is one straight M5 wire of 21 um, while its branch up to half 1 runs along the column's edge, beside the
data pins' access vias, in a dozen M4 and M5 jogs with a via at each. The routed ECO could only move the shared
buffer to another tree net or size, which moves both halves alike, so it could not mend one half without the other
and stopped with the two misses.

The layout was otherwise clean: no routing violation, setup +16.61 ps and hold +5.20 ps by the flow's final report
at SS and FF. The fix that followed gives each half a buffer of its own at its pin, both buffers of a bank on one
tree net, chosen and moved together for the worse half (run m64_half_buffers).
