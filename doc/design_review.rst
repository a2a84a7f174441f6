Chuzhou-PBUF design review
==========================

Each row is a fault shown in the plan by a concrete failing case, with its fix and the test or run that shows the
fix works. R1 to R10 were found before any design work, and C1 to C5 in the plan as revised for them. The fixes
are part of Chuzhou-PBUF plan and Chuzhou-PBUF interface.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A cell with no eligible bank in its group waited in a skid buffer. With banks 0 to 3 read every cycle, a port
       that kept drawing group 0 got its handle at a+5, past the 4-cycle limit.
     - high
     - No skid buffer. ``ing_ready`` is registered from a bank already reserved for the port, so every accepted
       cell is granted in its acceptance cycle and its handle leaves at exactly a+2.
     - Handle latency of exactly 2 checked on every cell of every run, including runs that block a group with
       reads, empty FIFOs or masked banks.
   * - R2
     - A core reset in mid-packet cleared the header state, so the packet's next cell was taken as a header.
     - high
     - After a core reset a port drops the rest of a cut packet, up to its ``ing_last``, and counts the drops.
       Refined by C5.
     - Core reset in mid-packet on every port, checking DROPS and the first handles after it.
   * - R3
     - A ring reset alone cleared the bank mask, while the core was said to keep its configuration.
     - high
     - The configuration lives in the ring domain. A ring reset alone enables every bank, and a core reset alone
       leaves the mask as it was.
     - Ring reset alone with a bank masked, in mid-traffic; core reset alone with a bank masked.
   * - R4
     - Ingress groups of tiles 1 to 3 and tile 0's egress lanes would fill 87% of the M6 tracks over the keep-out,
       more than the router can use.
     - high
     - Tile 0's egress lanes run through the south strip on M4 and M6, and the keep-out has no straps below M7.
     - Global route after the first placement with no overflow over the keep-out; the bus-plan check.
   * - R5
     - The width stack closed with under 1 um of slack at depth 2, and at depth 1 the keep-out overlapped tile 0.
     - high
     - Tile channels of about 22 um and positions derived from the outline, which needs a die at least 359.3 um
       wide. The script fails on a keep-out overlap, and stacked macros abut when their gap would be under 14 um.
     - The floorplan check (keep-out, macro legality, pin sides) at the chosen depth.
   * - R6
     - Status bits in the ring domain missed one-cycle core events about 82% of the time.
     - medium
     - Status lives in the core domain and reaches the ring through a handshake with held data. Refined by C4.
     - Lane conflicts at random phases, each read back over the ring.
   * - R7
     - A transfer completed at the edge where a core reset began, and the cell or row was lost.
     - medium
     - Replaced by C2: ready is cleared by the synchronized reset one cycle before the rest of the core.
     - Core reset asserted just before an edge with every valid high, checking that no transfer completes after
       edge R+2.
   * - R8
     - A skid buffer's accept decision reached 400 enable muxes in the same cycle, about 960 ps at the slow
       corner.
     - medium
     - Removed with R1. The launch register loads the port register unconditionally.
     - Placed timing at the slow corner.
   * - R9
     - Each SRAM input needs 50 ps of hold, about 11,000 hold buffers not in the size estimate.
     - low
     - SRAM clock pins about 40 ps ahead of their tile's registers; the remaining buffers are in the estimate.
     - Hold at the fast corner after the clock tree, with the hold-buffer count.
   * - R10
     - Rows of cells that are never read (packets dropped by the queue manager) could never be offered again.
     - low
     - A row may be offered again once its handle has been returned and every read of its cell taken.
     - Queue manager that drops packets and offers their rows again.
   * - C1
     - ``ing_ready`` for edge a was computed in cycle a-1 and ignored the grant of cycle a-1. With one free row in
       the only eligible bank of a group, the port owning the group in cycle a-1 took the row, and the next
       owner's cell was accepted with no bank and lost.
     - high
     - ``ing_ready`` for edge a is computed in cycle a-2 from a bank reserved for the owner of cycle a, counting
       the grant of cycle a-2 and the reservation for cycle a-1 as taken.
     - Runs with a single free row and a single eligible bank per group; handle latency and occupancy assertions
       on every cycle.
   * - C2
     - An asynchronous reset edge 200 ps before a clock edge changed ``ing_ready`` while the sender sampled it, and
       entered the D logic of synchronous-reset registers.
     - high
     - Assertion is synchronized as well as release. Ready registers are cleared first, the rest one cycle later,
       and the gates at the pins are removed.
     - Core reset alone in mid-traffic at random phases, checking the timeline of Chuzhou-PBUF interface and an
       access in the first cycle after release.
   * - C3
     - After a core reset alone, handles already returned read wrong data, and rows held in the FIFOs were lost
       for good.
     - high
     - A core reset voids every handle and every row. The queue manager sees the same reset, discards every handle
       and partial packet, and treats all 4,096 rows as free.
     - Core reset alone in mid-traffic, then a run long enough to use every row again.
   * - C4
     - A status read could not be answered in its ring slot, and a late answer collided with passing words.
     - medium
     - SNAPSHOT fills ring-domain snapshot registers, which READ answers in its own slot. STATUS carries busy, and
       snapshot commands while busy are refused in their answer.
     - Ring runs with reads at every slot, snapshots while busy, and snapshots during a core reset.
   * - C5
     - Every core reset outside a packet discarded the next complete packet on each port.
     - medium
     - A packet-open bit per port, updated by every accepted cell, kept through a core reset alone and cleared
       only when both resets are asserted. Drops happen only where it is set.
     - Core resets between packets (no drops) and in mid-packet (drops up to ``ing_last``), checked against DROPS.
