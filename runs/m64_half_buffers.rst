Release 1.5, second layout: a buffer for each half, both on one tree net
=========================================================================

Run m64_half_buffers (commit 2b06176, ``make m64 THREADS=8``) laid out candidate A again from its placement, each
half clocked through a buffer of its own at its pin and both buffers of a bank hung on one tree net. The clock tree
stage chose the net for the worse half, and its mend of both windows and the routed ECO moved a bank's buffers
together, each half at its own size.

After the clock tree stage's mend three halves were still just outside a window on placement estimates (tile 0 bank
1 half 1 at 17.3 ps FF, tile 1 bank 3 half 0 at 17.7 ps FF, tile 2 bank 3 half 1 at 28.1 ps SS), none of them more
than 2 ps out, and no tree net within 40 um came nearer. The routed ECO moved four banks' buffers in each of its first
two rounds and none in the third, and stopped there:

.. code-block:: text

   eco: round 0 starts with 0 slew and load misses, setup 33.90
   eco: 4 SRAM clock buffers hung on other tree nets or sized again
   eco: round 1 starts with 0 slew and load misses, setup 15.96
   eco: 4 SRAM clock buffers hung on other tree nets or sized again
   eco: round 2 starts with 0 slew and load misses, setup 12.03
   eco: 0 SRAM clock buffers hung on other tree nets or sized again
   eco: round 3 starts with 0 slew and load misses, setup 12.03
   eco: done, 0 slew and 0 load misses

Two halves ended outside a window: tile 1 bank 3 half 1 at 37.8 ps SS and 17.9 ps FF (0.1 ps under), and tile 2
bank 3 half 1 at 51.4 ps SS and 30.7 ps FF. Round 2's rerouting had brought the second miss, but round 3 ended the
loop before trying it, because round 2's retap had moved nothing: the ECO stops on lead misses once a round mends
none, which was meant for misses that no tree net can mend, not for new ones. The other 30 halves were inside both
windows (30.1 to 49.9 ps at SS, 18.8 to 29.3 ps at FF). Setup +12.03 ps and hold +5.10 ps by the flow's final report.

The fix that followed: the level's clock tree stage mends leads within 2 ps of a window's edge rather than 1 ps
(``cts_sram_lead_margin``), so that the routed ECO starts further inside, and the ECO gives misses that its own
rerouting brings a retap of their own (``eco_sram_lead_retry``).
