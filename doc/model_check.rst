Chuzhou-PBUF protocol model check
=================================

Reads and writes meet at the single-port banks. A write that finds its bank busy waits in the bank's deferral
queue, a read may name a cell that still waits there, and a row may come back from the queue manager while an
older cell of that row has not yet reached the SRAM. The allocator promises a bank two cycles before a cell arrives
and replays every bank's queue to keep that promise. We checked this protocol in two Murphi models before the bank
tile and allocator were written, and we measured the stall rate that its conservative rules cost with a
cycle-level Python model. The rules themselves are in Chuzhou-PBUF plan (sections Reservations two cycles ahead,
Bank arbitration and the occupancy model, Pending-write table) and Chuzhou-PBUF interface (sections Writing cells,
Free-row offers, Reading cells, Queue manager's rules, Requests that meet).

The models live in ``model/``. ``make model`` builds both with rumur and runs them at every depth, and fails on any
error, on a cover that is never reached and on a run longer than five minutes. ``make model BROKEN=n`` builds seeded
fault n into both models, ``make model-mutants`` runs every seeded fault and expects each to fail with its own
message, and ``make model-stall`` runs the stall model. None of them runs in CI.

Data, rows and ownership in the models
--------------------------------------

Both models follow one watched row of one bank in full and let the queue manager use any number of other rows,
which carry no identity. The logic treats rows alike, so a fault on any row also shows on the watched one, and the
unlimited supply of other rows only adds behaviour. A watched cell's data is its age: 0 for the newest cell of the
row, one more each time the row is offered again. A read carries the age it expects, which ages with the row, so
a read that returns the wrong cell returns the wrong age. Ages saturate at ``DEFER_DEPTH`` + 3, and an invariant
holds every live copy below that value, so saturation never hides a fault.

The watched row has exactly one owner at any time: the free list (the queue manager or the free-row FIFO), the
newest cell of the row on its way to the bank, or the SRAM holding that cell. Older copies of the row may still
wait in the deferral queue and are not owners. This is the ownership check of both models.

Message model
-------------

``model/pbuf_msg.m`` has no clock. The queue manager offers rows, reads and drops cells. The allocator grants a row
from the FIFO head while the bank's deferral queue plus its cells in flight stay below ``DEFER_DEPTH``. The bank
takes an arriving cell into the SRAM or into the deferral queue, drains the oldest deferred cell, and serves a read
from the newest matching queue entry (a forward) or from the SRAM. Grants and reads reach the bank over one ordered
channel, because a read can only name a handle that has been given and the read path is longer than the write path.
The pipeline model shows that the fixed latencies keep that order.

A message that the receiver's state doesn't expect is an error: a handle for a row that is not in flight, a grant of
a row that is not on the free list, an offer of a row that is already on it. The model checks data, order (no SRAM
write overtakes a newer cell of its row, newest match), ownership, queue overflow, and deadlock as two properties.
Rumur's own check finds any state in which no rule changes the state, and a liveness property asks that the
watched row can always return to the free list.

Pipeline model
--------------

``model/pbuf_pipe.m`` steps one bank group cycle by cycle, with every table of the allocator and the bank tile:
the owner of the group two cycles ahead, the reservation registers for this cycle and the next, ``ing_ready``, the
port register, the free-row FIFOs of two rows with their registered ``qm_free_ready``, the occupancy counters with
Q(c+3) and the bound Q(c+3) + w(c+4) + w(c+5), the launch, station and arrival registers, the read input, station
and bank input registers, the deferral queues with their priority (read, then the oldest deferred write, then the
arriving write), and the pending-write table with its newest match and its copy at the SRAM edge. The group has two
banks and two ports. The queue manager offers rows whenever ``qm_free_ready`` allows, and reads bank 0 at any edge,
the watched row included, whether or not the rules allow that read. The expected data is the outcome that
Chuzhou-PBUF interface (section Reading cells) gives for every read: the newest write accepted at t-2 or earlier.

Besides data, order and ownership, the model checks that the deferral queue never passes ``DEFER_DEPTH``, that the
occupancy counter of each bank equals the bank's real queue two edges later, that every accepted cell has a
reservation, a row at its FIFO head and a port that owns the group in its grant cycle, that no free-row FIFO
overflows, and, as its deadlock property, that a bank of the group can always become sure again. Covers show that
the hard cases are reached: a read forwarded from the deferral queue, two cells of the watched row deferred
together, a full queue, a read taken at the edge that offers its row again, an accepted cell that takes the last
row of its bank, and a cycle with no sure bank.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 40 14 14

   * - Model
     - ``DEFER_DEPTH``
     - Size
     - States
     - Time
   * - ``pbuf_msg``
     - 1
     - one bank, FIFO of 2, up to 2 reads in flight
     - 834
     - under 1 s
   * - ``pbuf_msg``
     - 2
     - as above
     - 4,638
     - under 1 s
   * - ``pbuf_msg``
     - 3
     - as above
     - 20,076
     - under 1 s
   * - ``pbuf_pipe``
     - 1
     - one group of 2 banks, 2 ports, FIFOs of 2
     - 189,696
     - 38 s
   * - ``pbuf_pipe``
     - 2
     - as above
     - 987,768
     - 201 s

The times are for 4 threads, with rumur 2025.02.02 and its C output compiled with ``-O2 -mcx16``. Every run passes.

What the models leave out
-------------------------

The first pipeline model had two concrete rows per bank, reads on both banks and the group's owner held three
cycles deep. At ``DEFER_DEPTH`` 2 it had not finished after ten minutes, so we cut it down to the model above:

- bank 1 is never read, so its queue stays empty and only its free rows limit it; bank 0 has the queue cases,
- rows other than the watched one carry no identity,
- the owner for cycle c+2 is drawn at edge c+1 instead of two edges earlier, which changes no behaviour because
  nothing reads it before then.

Neither model has the bank mask, lane conflicts, resets, the other three groups and the crossbar, the handle
fields, the egress stages after the lane output register, or the register ring. The queue manager of the pipeline
model keeps rule 3 of Chuzhou-PBUF interface (section Queue manager's rules) for the watched row, so a row offered
twice is not covered. The message model has one bank, since the allocator's rules for one bank don't depend on the
others.

Rules the models fixed
----------------------

Writing the models forced these decisions. Each is a rule of the specification, and the RTL and testbench follow
them.

1. The occupancy counter of bank b holds Q(c+2) in cycle c. The allocator forms Q(c+3) from it with the read in
   the read input register for bank b and the write in the launch register for bank b, and the counter loads Q(c+3)
   at edge c+1. With rd and w each 0 or 1, the next Q is Q + w after a read, Q - 1 + w after a drain, and 0 with
   neither. The counter's value in cycle c equals the real occupancy of bank b after edge c+2, and that is the
   assertion in the RTL.
2. Bank b is sure in cycle c when Q(c+3) + g + r < ``DEFER_DEPTH`` and its FIFO count after edge c, less g and
   less r, is at least 1. Here g is 1 if cycle c's grant went to bank b, and r is 1 if the reservation for cycle
   c+1 is for bank b.
3. The reservation made in cycle c loads ``ing_ready`` at edge c+1 for the port that owns the group in cycle c+2.
   The grant in cycle a takes the row at the head of the FIFO, which pops at edge a+1.
4. ``qm_free_ready[b]`` sampled at edge e is high when the FIFO count after edge e-2, less one if cycle e-2's grant
   takes a row from it, plus one if ready was sampled high at edge e-1, is at most one. A row then never arrives at
   a full FIFO, even without a pop at the same edge, so the FIFO needs no push into a full FIFO. The stricter rule
   that leaves out the grant was checked as well (175,560 and 773,292 states at depths 1 and 2) and is safe too.
5. A full deferral queue with no read and an arriving write drains its oldest entry and takes the arriving write at
   the same edge. The queue must allow push and pop together when full.
6. The tile never writes an arriving cell to the SRAM while its deferral queue holds a cell, whatever the rows.
7. A read's pending-write lookup is made in cycle t+2 against the queue after edge t+2, and the newest matching
   entry's data is copied at edge t+3. The write that arrives at edge t+3 is queued behind and is not seen.
8. A row may be offered again at the same edge that takes the last read of its previous cell.
9. A row may be back on the free list, and even granted again, while its previous cell still waits in the deferral
   queue. The queue can then hold two cells of one row, and rules 6 and 7 keep the older one out of every read of
   the newer. Ownership is therefore a property of the handle, not of the SRAM row.
10. A reservation that finds no accepted cell, or a dropping port, is released. The sure check of the next cycle
    has already counted it as taken.

Seeded faults
-------------

Each check was seen to fail once. ``make model-mutants`` builds each fault in turn and expects the message in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Model
     - Fault
     - Change
     - Check that fails
   * - ``pbuf_msg``
     - 1
     - one grant more than the queue can take
     - deferral queue overflow
   * - ``pbuf_msg``
     - 2
     - an arriving write may pass the deferred ones
     - order
   * - ``pbuf_msg``
     - 3
     - the oldest matching entry is forwarded
     - data (newest match)
   * - ``pbuf_msg``
     - 4
     - the queue manager reads a handle after offering its row again
     - data
   * - ``pbuf_msg``
     - 5
     - a grant does not pop the FIFO
     - ownership
   * - ``pbuf_msg``
     - 6
     - the queue manager offers a row again before its handle is given
     - unexpected message (handle for a row not in flight)
   * - ``pbuf_msg``
     - 7
     - rows are offered again only after a read, while cells may be dropped
     - deadlock (the row never returns)
   * - ``pbuf_pipe``
     - 1
     - occupancy bound loosened by one (``<=`` for ``<``)
     - deferral queue overflow
   * - ``pbuf_pipe``
     - 2
     - arriving write ahead of the oldest deferred one, in the tile and the counter alike
     - order
   * - ``pbuf_pipe``
     - 3
     - row credit without the reservation for cycle c+1
     - accepted cell without a free row
   * - ``pbuf_pipe``
     - 4
     - ``ing_ready`` given to the owner of cycle c+1
     - accepted cell on a group its port does not own
   * - ``pbuf_pipe``
     - 5
     - the oldest matching entry is forwarded
     - data (newest match)
   * - ``pbuf_pipe``
     - 6
     - the occupancy counter drains on read edges
     - occupancy model equals the deferral queue
   * - ``pbuf_pipe``
     - 7
     - ``qm_free_ready`` is never set again once low
     - deadlock (no bank becomes sure)

Cases for the testbench
-----------------------

Each counterexample is a case that the testbench replays against the real design, which must pass it. Edges count
from the first acceptance a, and bank b is a bank of group g. To force the bank choice, the testbench's queue
manager offers no rows to the other three banks of g, so that b is the only bank that can be sure.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Case
     - Stimulus
     - Expected
   * - T1
     - ``DEFER_DEPTH`` 2. Cells accepted for b at a and a+3, and the owner of g sends again at a+4. Reads of other
       rows of b taken at every edge from a+1 to a+5, so b reads at SRAM edges a+4 to a+8.
     - The first cell is deferred at a+4, the second at a+7 (2 entries). In cycle a+2 the bound is 1 + 0 + 1, so b
       is not sure and ``ing_ready`` is low at a+4. The queue never holds 3 (the fault accepted a third cell at a+4
       and overflowed at a+8).
   * - T2
     - Row r offered. X accepted for b at a, reads of other rows of b taken at every edge from a+1 to a+5. Row r
       offered again at a+3 without a read of X. Y accepted for row r of b at a+5, no read of b at SRAM edge a+9.
       Read of Y taken at a+8 or later.
     - X is deferred from a+4. At a+9 X drains and Y is deferred, and Y drains at a+10. The read of Y returns Y.
       (With the priority swapped Y was written at a+9 and X overwrote it at a+10.)
   * - T3
     - Bank b holds one row and gets no more offers. The owner of g sends at every edge.
     - Exactly one cell is accepted. In cycle a-1 the sure check counts the reservation for cycle a as taken, so
       ``ing_ready`` is low at edge a+1. No grant ever finds an empty FIFO.
   * - T4
     - The owner of g changes at every edge.
     - ``ing_ready`` at edge a follows the group that each port owns in cycle a. The bank of every handle on lane
       p lies in the group that port p owned at its acceptance edge.
   * - T5
     - ``DEFER_DEPTH`` 2. Row r offered. X accepted for row r of b at a, row r offered again at a+3, Y accepted for
       row r of b at a+5. Reads of other rows of b taken at every edge from a+1 to a+7, and the read of Y at a+8.
     - X is deferred at a+4 and Y at a+9, so the lookup in cycle a+10 sees two entries for row r. The read returns
       Y, the newest match.
   * - T6
     - A cell accepted for b at a, and a read of another row of b taken at a+1.
     - Both reach SRAM edge a+4. The read goes first, the cell waits one entry and drains at a+5. The occupancy
       assertion holds throughout.
   * - T7
     - The queue manager keeps ``qm_free_valid[b]`` high. Two rows fill b's FIFO, then grants empty it.
     - ``qm_free_ready[b]`` is low while the FIFO is full and is sampled high again at the second edge after the
       FIFO holds one row, so offers resume and b becomes sure again.
   * - M4
     - The queue manager reads X after row r was offered again and Y was granted (against rule 2).
     - The read returns Y, the newest write accepted at t-2 or earlier. The queue manager must not do this.
   * - M7
     - The queue manager drops packets and never reads their cells.
     - Their rows are offered again unread and come back to the FIFOs. A rule that waited for a read would strand
       them.

Stall rate
----------

``model/pbuf_model.py`` is a cycle-level model of the whole slice with the same rules as the pipeline model: 16
banks in 4 groups, a new random permutation every cycle held two cycles ahead, reservations with a random choice
among the sure banks, free-row FIFOs of two rows fed by a queue manager that offers a row whenever it has one and
ready is high, the occupancy counters, and the banks' arbitration, deferral queues and pending-write tables. Every
port is valid at every edge. The buffer is first filled to 2,048 cells with writes alone. Then the queue manager
reads on four lanes at every edge, each lane a stored cell chosen at random on a distinct bank, and offers its row
again at the edge that takes the read. A stalled write leaves one read lane idle, so the buffer stays at its
working level. After 1,000 cycles to settle, it measures for 200,000 cycles. The model checks data, queue depth,
occupancy and the grant as it runs. Its option ``--fault`` builds in a fault for each of these checks, and each was
seen to stop the run (``--rows 4 --fill 16`` is needed for the FIFO credit fault).

.. list-table:: Full load, seed 1, 200,000 cycles (800,000 port-cycles with ``ing_valid``)
   :header-rows: 1
   :widths: 16 18 16 16 16 18

   * - ``DEFER_DEPTH``
     - Stalled port-cycles
     - Stall rate (ppm)
     - Write (Gb/s)
     - Read (Gb/s)
     - Deferred writes
   * - 1
     - 10,884
     - 13,605
     - 568.7
     - 568.7
     - 195,260
   * - 2
     - 0
     - 0
     - 576.6
     - 576.6
     - 237,269
   * - 3
     - 0
     - 0
     - 576.6
     - 576.6
     - 239,789

At ``DEFER_DEPTH`` 2 and 3 the stall rate is below the specification's 1,000 per million, and no stall was seen in
the window. At depth 2 a group had a single sure bank in 30 of the run's 800,000 group-cycles, and never none. At depth 1 the rate is 13.6 times the limit and the throughput is below 575.4 Gb/s each way. The limit is
stated for depth 2 and up, but the throughput limit is not, so ``DEFER_DEPTH`` 1 would fail sign-off at full load.
