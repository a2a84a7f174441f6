Release 1.5, third layout: wider margin at the clock tree, and an ECO that remembers
====================================================================================

Run m64_lead_memory (the flow of commit 2b06176 with ``flow/sram_leads.tcl`` and ``flow/eco.tcl`` changed as below,
and ``cts_sram_lead_margin`` 2.0 and ``eco_sram_lead_retry`` in the level's settings; ``make m64 THREADS=8``) laid out
candidate A again from its floorplan.

A first try with the two settings alone was stopped in its routed ECO (its logs are not kept in the project),
because the ECO swung a bank between two tree nets: tile 1 bank 2 went from a lead
of 52.3 ps on a leaf net to a predicted 30.2 ps on a net one level up, measured 16.8 ps, back to 52.4 ps, and again
to 9.7 ps. The ECO's estimate of a new net's arrival (its nearest pin, and a wire term in the square of the distance)
missed by up to 38 ps on the upper net, whose new wire to the buffer the router made long. With the level's flag set,
the ECO now keeps each bank's best measured state, leaves out for that bank any net whose move came out more than
3 ps worse than predicted, and sends a bank that no other net can bring nearer back to its best state:

.. code-block:: text

   eco: round 0 starts with 0 slew and load misses, setup -6.80
   eco: 3 SRAM clock buffers hung on other tree nets or sized again
   eco: round 1 starts with 0 slew and load misses, setup 10.01
   eco: bank u_tile_1.g_bank\[1\].u_bank.u_sram came out 14.2 ps from its windows on clknet_leaf_20_clk, where 6.3 was predicted
   eco: 1 SRAM clock buffers hung on other tree nets or sized again
   eco: round 2 starts with 0 slew and load misses, setup 10.01
   eco: 0 SRAM clock buffers hung on other tree nets or sized again
   eco: done, 0 slew and 0 load misses

The swing was gone, and three halves ended just outside a window: tile 1 bank 1 half 0 at 17.8 ps and tile 2 bank 1
half 1 at 17.0 ps at FF, and tile 2 bank 3 half 1 at 29.7 ps at SS; the other 29 were inside both. Each of the three
was the better half of its bank by the ECO's measure of error, which judges a bank by its worse half: the other half
stood further from its windows' centres, though inside them, so no size of the missing half's own buffer lowered the
bank's error, and no move was made. Setup +10.01 ps and hold +5.18 ps by the flow's final report.

The fixes that followed: with the level's flag, a choice that brings more of a bank's halves inside both windows
wins over one that only lowers its worse half's error, so that a half just outside can take a buffer size of its own
on the same tree net. A try with that alone was stopped in its routed ECO, where tile 1 bank 1 again moved between
nets whose estimates missed. The level's routed ECO then kept each bank on its tree net and mended by buffer size
only (run m64_size_only).
