Trial synthesis at every deferral depth
=======================================

The full RTL at commit 3ee4394 was synthesized three times, once for each allowed ``DEFER_DEPTH``, with the
project's synthesis script as committed: slow corner (SS), LVT logic, registers kept by name and polarity, and the
functional constraints at 0.888 ns. The specification estimates about 50,000 cells and lets the depth move between
1 and 3 to come nearest that.

.. list-table::
   :header-rows: 1

   * - ``DEFER_DEPTH``
     - Cells
     - Registers
     - Cell area (um2)
     - With the 16 SRAMs (um2)
   * - 1
     - 34,006
     - 11,235
     - 5,395
     - 27,410
   * - 2
     - 36,824
     - 13,427
     - 6,228
     - 28,243
   * - 3
     - 41,800
     - 15,651
     - 7,078
     - 29,094

The second deferral entry costs about 2,800 cells and the third about 5,000, far less than the 9,000 a entry in the
first estimate, because the queue's data needs only one mux level per entry and the pending-write tags are small.
Depth 3 comes nearest 50,000 (16% under), and the stall figure of the requirements applies at 2 or more, so we set
``DEFER_DEPTH`` = 3 as the RTL default (commit 35310e2). Depth 1 is out in any case: the cycle model gives 13,605
stalled port-cycles per million there.

About a quarter of the cells are one inverter per flop, because the kit's flops have QN only and synthesis keeps
each register's polarity for the equivalence check.

Worst paths
-----------

Before any layout, the worst endpoints were the status unit's 32-bit stall counter (-96 ps at depth 2), fed by
the snapshot handshake's take, which fanned out to every counter bit ahead of the adder, and the allocator's LFSR
(-59 ps). Commits 35310e2 and 9b30327 moved the counter's clear behind its adder and registered the take, which
left the counter's own carry as the worst synthesis path (-59 ps at depth 3, commit 9b30327). Placement met it
(`place_d3 <place_d3.rst>`_).
