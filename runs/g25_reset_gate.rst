1.25 GHz grade: the ring reset's bypass gate
============================================

With the second stitch fixed (run g25_scan_restitch), the grade's sign-off (commit 5bc7b85, out folder
``build/signoff/pbuf_1g25``) passed equiv and failed crossings alone among the checks that had run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  crossings    9 of 10 items passed
         fail reset/rst_n: ring_rst_n to u_ring_node.bank_mask[0]: stage 1 of 2 (u_ring_node.bank_mask[0]) must
         feed one flip-flop of its own clock and nothing else ... and 81 more

Release 1.1's sign-off lists one path from ``ring_rst_n``, to the first stage of the ring node's synchronizer. The
grade's lists 87, to the ring node's registers.

Cause
-----

Each reset synchronizer takes its output from the pin in test mode (``test_mode ? pin : synchronized``).
Synthesis builds the ring reset's bypass as one OA222, the same in both grades:

.. code-block:: text

   OA222x2 \u_ring_reset._08_ (.A1(!test_mode), .A2(!ring_rst_n), .B1(test_mode), .B2(late_n),
                               .C1(!ring_rst_n), .C2(late_n))

The third term is the consensus of the other two and changes no value. With ``test_mode`` held at 0 the first term
is 1 and the gate passes ``late_n``, but the third term still leaves ``ring_rst_n`` an open arc through the gate,
because the timer disables an arc only where a constant on the gate's own pins decides its output. Release 1.0's
repairs rebuilt the gate into an inverter and an AO32 without the term. The grade's repairs only moved it to SLVT.

Fix
---

The grade's floorplan stage (``flow/reset_gates.tcl``, named by ``reset_bypass_instances`` in the grade's
settings) checks that an OA222 of a reset synchronizer has a consensus third term (its literals are one of each
other term's, and the remaining two are an inverter's input and output) and replaces the gate by the OA22 of its
first two terms. It stops if it rebuilds another count of gates than the settings expect (one). The change is
proved by sign-off's equivalence check of the final netlist against the synthesized one. On the rebuilt layout
(commit 751e712's flow) sign-off passed crossings, 10 of 10, and equiv, 6 of 6 (out folder
``build/signoff/g25_f_check``). Releases 1.0 and 1.1 name no bypass instances and are unchanged.
