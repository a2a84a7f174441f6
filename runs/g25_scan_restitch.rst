1.25 GHz grade: functional loads on a chain's output buffer
===========================================================

The first whole sign-off of the grade (run g25_pins, commit 28a556d, out folder ``build/signoff/pbuf_1g25``) failed
two checks that only a changed function explains:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail reset/rst_n: ring_rst_n to u_ring_node.bank_mask[0]: stage 1 of 2 (u_ring_node.bank_mask[0]) must
         feed one flip-flop of its own clock and nothing else ... and 81 more
   FAIL  equiv        5 of 6 items passed
         fail registers: 4 of 15945 registers' next states differ from the synthesised netlist:
         u_tile_1.own_data[194], u_tile_1.own_data[322], u_tile_1.own_data[450], u_tile_1.own_data[66]

The run was stopped there. The equivalence check of the flow (``make equiv`` with the grade's netlists) proved the
placed netlist equal to the RTL and found the clock tree stage's netlist different at ``egr_data[322]``. The same
check on the clock tree stage of run g25_port_clocks_off passed.

Cause
-----

The chains are stitched twice: by place after global placement, and again by clock branch after the clock tree.
The first stitch ends each chain on a buffer to its ``scan_out`` port. Repair at placement may hang functional loads
on that buffer's output, since the buffer carries the last flop's output. The second stitch kept the buffer and
moved its input to the new chain end, and so cut those loads off their signal. In the grade's placement, the output
of tile 1's ``forward_data[66]`` reached the lane logic through ``scan_out_buffer_5``, and after the second stitch
that logic read tile 3's ``forward_data[102]`` instead:

.. code-block:: text

   placed:      net10315 <- scan_out_buffer_5 BUFx8 <- load_slew10392 <- u_tile_1._12520_ INVx1
                    <- u_tile_1.g_bank[1].u_bank.forward_data[66]
   clock tree:  net10315 <- scan_out_buffer_5 BUFx2 <- ... <- u_tile_3.g_bank[1].u_bank.forward_data[102]

The ring chain's output buffer carried ring node loads in the same way, which the crossings check saw as the ring
reset reaching the ring node's registers without its synchronizer. Without the input port clocks the chain ends
fell elsewhere, and no load sat on an output buffer. Releases 1.0 and 1.1 have none either, and their
equivalence checks pass.

Fix
---

``flow/scan_stitch.tcl`` now walks back from each ``scan_out`` port to the chain's output buffer, and before it moves
the buffer it returns every other load of the buffer's output to the buffer's input net, the old chain end's output,
which carries the same value. The buffers that repair put on the way to the port stay behind the buffer. A first
version returned those too: in release 1.0's flow it cut nine ports' output buffers off their chains, which the
stage's own report showed (``scan: chain 4's output buffer had 1 functional loads``), and it was replaced before
any layout was kept. Releases 1.0 and 1.1 have no functional load there, and make rebuilt both to their GDS hashes
with the change. The fixed grade is checked by sign-off's equiv and crossings checks in the release run.

What was missed
---------------

CI proves only the placed netlist, so it cannot see a fault of the second stitch. Sign-off's equivalence check of
the final netlist is what found it.
