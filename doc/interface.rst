Chuzhou-PBUF interface
======================

Chuzhou-PBUF (module ``pbuf``) is one slice of a switch's shared packet buffer. It takes 128-bit cells from four
ingress ports, stores each one in one of 16 single-port banks of 256 rows, and returns the cell's address (its
handle) to the queue manager. When the queue manager names a handle, the block reads the cell back to one of four
egress ports. The queue manager also supplies the free rows, one offer link per bank. Configuration and status are
reached over a register ring that passes through the block.

This page gives what can be seen at the ports and registers. The units behind them are described in the plan
(Chuzhou-PBUF plan).

Ports
-----

Vectors are packed, with lane, port or bank k in bits ``[W*k+W-1 : W*k]``. Every input is captured by a register
next to its pin, and every output comes straight from a register, with no gate between register and pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (period 0.888 ns), or 1.25 GHz (0.8 ns) in releases 1.2 and 1.3
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - both 0 in functional mode, both 1 in scan shift. ``test_mode`` 1 with ``scan_en`` 0 is capture, in which
       the `Test mode`_ rules of `Resets`_ apply.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - see meaning
     - chain k, with chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``. ``scan_out`` is 0 in the RTL.
   * - ``ing_valid``
     - in
     - 4
     - ``clk``
     - port p offers a cell
   * - ``ing_last``
     - in
     - 4
     - ``clk``
     - the cell is the last of its packet
   * - ``ing_data``
     - in
     - 4 x 128
     - ``clk``
     - cell payload. Bits 5:0 of a packet's first cell name the output port.
   * - ``ing_ready``
     - out
     - 4
     - ``clk``
     - port p will take a cell
   * - ``qm_free_valid``
     - in
     - 16
     - ``clk``
     - the queue manager offers a free row of bank b
   * - ``qm_free_row``
     - in
     - 16 x 8
     - ``clk``
     - the offered row
   * - ``qm_free_ready``
     - out
     - 16
     - ``clk``
     - bank b's free-row FIFO will take a row
   * - ``qm_hdl_valid``
     - out
     - 4
     - ``clk``
     - handle of a cell accepted on port p
   * - ``qm_hdl_last``
     - out
     - 4
     - ``clk``
     - copy of the cell's ``ing_last``
   * - ``qm_hdl_bank``, ``qm_hdl_row``
     - out
     - 4 x 4, 4 x 8
     - ``clk``
     - where the cell is stored
   * - ``qm_hdl_pkt``
     - out
     - 4 x 12
     - ``clk``
     - packet ID of the port
   * - ``qm_hdl_cell``
     - out
     - 4 x 10
     - ``clk``
     - cell index within the packet
   * - ``qm_hdl_oport``
     - out
     - 4 x 6
     - ``clk``
     - output port taken from the packet's first cell
   * - ``qm_rd_valid``
     - in
     - 4
     - ``clk``
     - read request on lane i
   * - ``qm_rd_bank``, ``qm_rd_row``
     - in
     - 4 x 4, 4 x 8
     - ``clk``
     - the handle to read
   * - ``egr_valid``
     - out
     - 4
     - ``clk``
     - egress port i carries a cell
   * - ``egr_data``
     - out
     - 4 x 128
     - ``clk``
     - the cell read on lane i
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - ring word arriving
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - ring word leaving

Handle fields are undefined while ``qm_hdl_valid`` is low. ``egr_data`` is 0 on a lane while its ``egr_valid`` is
low, except from edge R+3 to edge R+5 of a core reset (see `Core reset`_), where it may carry the data of a
cancelled read, and before edge R+6 of the reset at power-up.

The parameter ``DEFER_DEPTH`` sets the deferral entries per bank. It may be 1, 2 or 3 and is 3 by default. It
changes no port, only how often the ports stall, and depth 1 misses the stall and throughput limits (see
Chuzhou-PBUF plan, Size and DEFER_DEPTH).

Timing convention
-----------------

Edge n is the n-th rising edge of ``clk``, and cycle n is the time between edge n and edge n+1. An input is taken
at edge n when its pin register captures it there, so the sender drives it during cycle n-1. An output is given at
edge n when its register is loaded at edge n, so it is on the pin during cycle n and the receiver captures it at
edge n+1. A valid and ready transfer completes at edge n when both are sampled high at edge n (``ready`` is an
output given at edge n-1).

Latencies count from the edge at which an input is taken to the edge at which the result is given. For example, a
testbench that samples every pin just before each edge sees a cell accepted at edge a in the sample at edge a, and
its handle in the sample at edge a+3. Ring edges are counted the same way on ``ring_clk``.

Writing cells
-------------

A cell on port p is accepted at edge a when ``ing_valid[p]`` and ``ing_ready[p]`` are both sampled high there.
``ing_ready`` does not depend on ``ing_valid``. It is high only when a bank has already been set aside for the
port at that edge, so an accepted cell is never refused or held, and its handle is given at edge a+2, exactly two
cycles later, on handle lane p.

Each cycle the four bank groups (group g holds banks 4g to 4g+3) are shared out among the four ports by a random
permutation, so the cells accepted at one edge are stored in four different groups. The bank within the group is
also random. A bank takes no cell while it is masked, while its free-row FIFO has no row for it, or while its
deferral queue may be full when the cell arrives. A port whose group has no such bank stalls with ``ing_ready``
low. Each bank uses its rows in the order they were offered.

A cell that meets a read at its bank waits in the bank's deferral queue, which holds ``DEFER_DEPTH`` cells (3 at
the default depth). Nothing leaves the queue while the bank is read at every SRAM edge, so a bank that is read at
every edge takes at most 3 cells that meet those reads. It is chosen again once an edge without a read has let
its queue drain.

.. list-table:: Handle fields on lane p
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - ``qm_hdl_bank``, ``qm_hdl_row``
     - bank (0 to 15) and row where the cell is stored
   * - ``qm_hdl_last``
     - the cell's ``ing_last``
   * - ``qm_hdl_pkt``
     - port p's packet counter, 0 for the first packet after a core reset and one higher after each accepted
       last cell, wrapping at 4,096
   * - ``qm_hdl_cell``
     - 0 for a packet's first cell and one higher for each further cell, wrapping at 1,024
   * - ``qm_hdl_oport``
     - ``ing_data[128p+5 : 128p]`` of the packet's first cell, repeated for the rest of the packet

The first cell after a core reset, or after an accepted cell with ``ing_last``, is a packet's first cell. The block
stores all 128 bits of every cell, the header cell included. Cells that are dropped after a core reset (see
`Resets`_) get no handle and move neither counter.

Free-row offers
---------------

Bank b has its own offer link. A row is taken at edge e when ``qm_free_valid[b]`` and ``qm_free_ready[b]`` are both
sampled high, and it enters a FIFO of two rows. A grant in cycle c removes the row at the head of the FIFO at edge
c+1. The grant of a cell accepted at edge a is in cycle a, so its row leaves the FIFO at edge a+1.

``qm_free_ready[b]`` is a register, so the value sampled at edge e is computed in cycle e-2 from what is known then.
Take the number of rows in the FIFO after edge e-2, subtract one if the grant of cycle e-2 removes a row at edge
e-1, and add one if ready was sampled high at edge e-1, whether or not a row was taken there. Ready is sampled high
at edge e exactly when the result is at most one. A row that a grant removes at edge e itself is not counted. An
empty FIFO therefore gives ready at every edge, and a FIFO holding one row, with no offer and no grant, gives it at
every other edge. For example, with one row after edge e-2, ready sampled high at e-1 and a grant in cycle e-2, the
count is 1 - 1 + 1 = 1 and ready is high at e. The queue manager may keep ``qm_free_valid`` high and change the row
at any time, since only the value sampled with ready high counts.

Reading cells
-------------

A read request on lane i is taken at edge t when ``qm_rd_valid[i]`` is sampled high. There is no ready, and every
request is served. Its cell is given on egress port i at edge t+6, exactly six cycles later, with
``egr_valid[i]`` high. Reads ignore the bank mask.

The data returned is that of the newest write to the named bank and row whose cell was accepted at edge t-2 or
earlier, whether that cell is already in the SRAM or still waits in the bank's deferral queue. A cell accepted at
edge t-1 or later is not seen. A row that no cell has written since power-up returns undefined data, still with
``egr_valid`` high.

Queue manager's rules
---------------------

The queue manager must keep these rules. The block does not check the first three.

1. A read names a handle no earlier than the cycle after the handle was given, so for a cell accepted at edge a the
   read is taken at edge a+3 or later.
2. A row is offered again only after the handle of its previous cell was given (the offer completes at edge a+3 or
   later) and once every read of that cell has been taken. The offer may complete at the edge t that takes the
   last read, or later. The old handle is then dead and must not be read.
3. A row is never in two places at once. Each row of a bank is either offered and not yet given back in a handle, or
   held by a stored cell, or kept by the queue manager.
4. The reads taken at one edge name distinct banks. A cycle that breaks this is served as described under
   `Requests that meet`_.
5. The queue manager sees the same core reset as the block and follows `Core reset`_.

Stalls and throughput
---------------------

A stalled port-cycle is an edge at which ``ing_valid[p]`` is sampled high and ``ing_ready[p]`` low. The stall rate
is the number of stalled port-cycles per million port-cycles with ``ing_valid`` high, over a measuring window. Under
uniform random traffic (every port valid at every edge, reads of stored cells on four distinct banks at every
edge, and free rows offered whenever ready is high), the stall rate is below 1,000 per million at ``DEFER_DEPTH``
2 or 3.

Write throughput is the number of accepted cells times 128 bits over the window's length (cycles times 0.888 ns), and
read throughput the same with ``egr_valid``. Four cells each way at every edge give 576.6 Gb/s. The specification
requires at least 575.4 Gb/s each way, and a handle and read latency of exactly 2 and 6 for every cell.

Register ring
-------------

A ring word is taken by the ring input register at a ``ring_clk`` edge and leaves from the ring output register at
the next one, so ``ring_out_valid`` is ``ring_in_valid`` one ring cycle later. A slot with ``ring_in_valid`` low
leaves empty.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - cmd
     - command (bit 47 = 0) or response (bit 47 = 1)
   * - 43:40
     - hop
     - slices still to pass
   * - 39:32
     - addr
     - register address
   * - 31:0
     - data
     - write data, or the answer

A command with hop 0 is for this slice. It is answered in its own slot: the response leaves in place of the
command, with hop 0, the same address, cmd set to the command's code plus 8 (or to E or F) and data as below. Every
other word leaves unchanged except that a non-zero hop is one lower. Responses travel on with hop 0.

.. list-table:: Commands and responses
   :header-rows: 1
   :widths: 12 22 12 54

   * - cmd
     - Command
     - Response
     - Effect and response data
   * - 1
     - READ
     - 9
     - the register's value
   * - 2
     - WRITE
     - A
     - writes the register, and data is its new value
   * - 3
     - SNAPSHOT
     - B
     - starts a snapshot, and data is STATUS with busy set
   * - 4
     - SNAPSHOT_CLEAR
     - C
     - starts a snapshot that also clears the live counters, with data as for B
   * - 3, 4
     - while busy
     - E
     - refused, and nothing starts or clears. Data is STATUS.
   * - other
     - unknown command, unknown address, or a write to a read-only register
     - F
     - nothing changes, and data is 0. SNAPSHOT and SNAPSHOT_CLEAR ignore the address.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - ro
     - 0x5042_5546
     - block identifier
   * - 0x01
     - BANK_MASK
     - rw
     - 0
     - bit b = 1 masks bank b. Bits 31:16 read as 0 and are ignored on write.
   * - 0x02
     - STATUS
     - ro
     - 0
     - bit 0 busy, bit 1 a snapshot has completed since the ring reset. Bit 1 is set when the snapshot registers
       are replaced, up to two ring cycles before busy clears.
   * - 0x10
     - STICKY
     - ro
     - 0
     - snapshot of the sticky bits, with LANE_CONFLICT in bit 0. Bits 31:1 read 0.
   * - 0x11
     - DROPS
     - ro
     - 0
     - snapshot of the cells dropped after a core reset, 8 bits per port (port p in bits 8p+7:8p), saturating
   * - 0x12
     - STALLS
     - ro
     - 0
     - snapshot of the stalled port-cycles, 32 bits, saturating
   * - 0x13
     - DEFERRALS
     - ro
     - 0
     - release 1.6 only: snapshot of the cells that joined a deferral queue, 32 bits, saturating (see
       `Release 1.6`_). Releases 1.0 to 1.5 answer 0x13 as an unknown address.

The live sticky bit and counters are kept in the core clock domain and are cleared by a core reset and by
SNAPSHOT_CLEAR. Reads of 0x10 to 0x12 (0x10 to 0x13 in release 1.6) are answered at once from the last completed
snapshot. A new BANK_MASK applies to cells accepted more than 8 core cycles after the ring edge at which the WRITE's
response leaves. Cells accepted before may still go to a bank that has just been masked.

Status snapshot
~~~~~~~~~~~~~~~

SNAPSHOT and SNAPSHOT_CLEAR set busy. The core copies its live values at one core edge while busy is set, and the
three snapshot registers (four in release 1.6) are replaced together before busy clears. With the core out of reset,
busy clears within 10 ring cycles of the ring edge at which the command is taken. An event counted at an edge before
the command is in the snapshot, and one after busy clears is not. The counting edges are:

* a stalled port-cycle or a dropped cell sampled at edge e is counted at edge e+2;
* a lane conflict among reads taken at edge t is counted at edge t+3;
* a core reset clears every live value at edge R+3, together with the events still on their way to it, and stalls
  are counted again from edge S+3.

SNAPSHOT_CLEAR clears the live values at the edge where they are copied, and an event at that edge counts towards the
next snapshot, so no event is lost or counted twice. A command that finds busy set gets response E, and the snapshot
in progress goes on unchanged.

Resets
------

Each reset is taken through a two-flop synchronizer in its own clock domain, for assertion as well as release. In
``test_mode`` both synchronizers are bypassed by their pins.

Core reset
~~~~~~~~~~

Let R be the core edge at which the synchronizer first captures ``rst_n`` low, and S the edge at which it first
captures it high again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Seen at the ports
   * - up to R+2
     - Normal operation. The last cell and the last row can be taken at edge R+2.
   * - R+2
     - ``ing_ready`` and ``qm_free_ready`` are given low, and stay low up to and including edge S+2.
   * - R+3
     - The rest of the core is reset, and ``qm_hdl_valid`` and ``egr_valid`` are given low. Reads are ignored from
       here to edge S+2.
   * - S+3
     - The core runs again, and a read taken here is served at S+9. ``qm_free_ready`` is given high on every link.
   * - S+4
     - The first row can be taken, as every FIFO is empty.
   * - S+6
     - The earliest edge at which a cell can be accepted, if rows were offered from S+4.

A testbench keeps ``ing_valid`` high over the release and must not rely on the exact edge at which ``ing_ready``
rises. Handles given up to edge R+2 belong to cells accepted up to edge R, and cells accepted at R+1 and R+2 get no
handle. Egress output given up to edge R+2 is that of reads taken up to edge R-4, and reads taken from R-3 to S+2
give no output. The ring node goes on answering from the configuration it holds.

A core reset voids every handle, every row in the free-row FIFOs and every row that holds a cell. The queue manager
must discard every handle and every partial packet, treat all 4,096 rows as free and offer them again, and read
nothing written before the reset. SRAM contents are not cleared, and a read of an old handle returns undefined
data.

Each port keeps a packet-open bit. Every accepted cell sets it when ``ing_last`` is low and clears it when
``ing_last`` is high, including the cells accepted at R+1 and R+2 and cells that are dropped. A core reset alone
does not clear it. During the reset each port that has the bit set is marked to drop. A marked port discards every
cell it accepts (no bank, no handle) and counts it in DROPS, up to and including the next cell with ``ing_last``,
which clears both the mark and the packet-open bit. In this way only a packet cut by the reset loses its remaining
cells, and the first complete packet afterwards gets packet ID 0. The packet-open bits are cleared only while both
resets are asserted, as at power-up.

Ring reset
~~~~~~~~~~

Let Q be the ring edge at which the ring synchronizer first captures ``ring_rst_n`` low, and P the edge at which it
first captures it high again. Words taken up to ring edge Q+1 are handled normally. Words taken from Q+2 to P+2 are
dropped, and ``ring_out_valid`` is low from Q+3 to P+3. At Q+3 BANK_MASK returns to 0, which the core follows
within 8 core cycles while traffic goes on, and the snapshot registers and STATUS are cleared. A word taken at P+3
is handled normally. A snapshot cut by the ring reset is abandoned, and STATUS no longer shows it busy to a word
taken at P+3 or later. A SNAPSHOT_CLEAR cut by a ring reset may already have cleared the live values.

Both resets asserted together return every register and counter to its reset value and clear the packet-open bits,
so nothing is dropped after power-up. The core takes its copy of the ring reset from the ring node's own
synchronized reset, which is asserted from just after ring edge Q+2 to just after P+2, through a two-flop
synchronizer in ``clk``. The core therefore sees a ring reset whenever the ring node does and only then, 1 to 3
core cycles after it. Release 1.0 took this copy from the ``ring_rst_n`` pin (see Pulse length).

Pulse length
~~~~~~~~~~~~

A synchronizer sees a reset only at the rising edges of its clock where it samples the pin low, so a pulse counts
in edges. One such edge of ``clk`` leaves the core exactly as a long reset does, with S = R+1, because every unit
takes its reset from the same synchronizer output. The ring node needs two edges of ``ring_clk``. All its registers
are reset at the first, but the acknowledge of a snapshot that the reset cut may still be on its way back from the
core, and the ring node has seen it fall by P+3 only when P is Q+2 or later.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Shortest pulse
     - A shorter pulse
   * - ``rst_n``
     - 1 cycle of ``clk``
     - Missed if no edge samples it low, and otherwise taken in full. No partial reset can occur.
   * - ``ring_rst_n``
     - 2 cycles of ``ring_clk``
     - Seen at one ring edge, it is a ring reset for the whole block: BANK_MASK returns to 0, a snapshot in flight
       is abandoned, and the packet-open bits are cleared if ``rst_n`` is low from 20 ns before the pulse to 20 ns
       after it, and otherwise as in `Both resets together`_. STATUS may still read busy at P+3, and a snapshot
       command taken there is refused. Seen at no ring edge, it is missed by the whole block.

A pulse one cycle longer than the shortest is sampled low at enough edges whatever its phase, even when one edge
falls in the setup and hold window of the synchronizer's first flip-flop. The chip must therefore hold ``rst_n`` low
for at least 2 cycles of ``clk`` (1.78 ns) and ``ring_rst_n`` for at least 3 cycles of ``ring_clk`` (15 ns), and
must keep ``ring_rst_n`` free of glitches, since a glitch that one ring edge samples is a ring reset. ``clk`` must
run during a ring reset, because the core has to drop its acknowledge within one ring cycle of Q+3, which takes it
up to 4 cycles. This section holds in the functional mode. Test mode follows below.

Both resets together
~~~~~~~~~~~~~~~~~~~~

For both resets to act together, as at power-up, the packet-open bits must see a core edge at which the core's late
reset and its copy of the ring reset are both asserted. That copy is ``ring_rst_n`` delayed by the ring
synchronizer, by 2 to 3 cycles of ``ring_clk`` at each edge, and then taken like ``rst_n`` through two flip-flops
in ``clk``, so ``ring_clk`` must run while the two resets meet. The outcome at the pins is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``rst_n`` and ``ring_rst_n``
     - Packet-open bits
   * - ``rst_n`` is low for at least 3 cycles of ``clk`` within the time that starts 3 cycles of ``ring_clk``
       after ``ring_rst_n`` falls and ends 2 cycles of ``ring_clk`` after it rises
     - cleared
   * - ``rst_n`` rises no later than 5 ns after ``ring_rst_n`` falls, or falls at least 20 ns after it rises
     - kept, so the core reset acts alone
   * - anything between
     - cleared or kept, depending on the phases of the two clocks

The first row is a sufficient condition with about a cycle of ``clk`` to spare. For example, when both resets are
asserted at once and released at once, they must be held low for at least 17.7 ns (15 ns and 3 cycles of ``clk``).
A core reset meant to act alone must therefore begin at least 20 ns after a ring reset ends. At power-up, ``rst_n``
must also stay low until at least 25 ns after ``ring_rst_n`` falls. BANK_MASK returns to 0 at Q+3, up to 20 ns
after the fall, and the core's copy of it has no reset, so a cell accepted at S+6 would otherwise meet the copy's
power-up value.

Release 1.0 took the core's copy from the ``ring_rst_n`` pin, so it could see a pulse that the ring node missed. If
that copy met a core reset, the packet-open bits were cleared although the ring node was not reset, and the rest of
each packet cut by the core reset was taken as a new packet. In 1.0 the two resets had to be low together at the
pins for at least 3 cycles of ``clk``, and ``ring_clk`` was not needed for it. Some sequences that met that rule
keep the bits in release 1.1, for example both resets asserted at once with ``rst_n`` released at 8 ns and
``ring_rst_n`` at 15 ns. The chip's reset sequence must follow the table above.

Test mode
~~~~~~~~~

In ``test_mode`` both synchronizers are bypassed, so every late reset is the ``rst_n`` pin and the ring node's
reset is the ``ring_rst_n`` pin. The core's copy of the ring reset is then the ``ring_rst_n`` pin taken through the
two flip-flops in ``clk``, as in release 1.0. The packet-open bits are cleared at a core edge where ``rst_n`` is
sampled low and ``ring_rst_n`` was sampled low two edges before, and the tester must keep both pins free of
glitches. Scan shift holds both resets steady.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two or more reads taken at one edge name one bank (lane conflict)
     - The lowest of those lanes is served. The others give ``egr_valid`` low at t+6, and LANE_CONFLICT is set in
       the core by edge t+6. Lanes on other banks are served normally.
   * - A read and a write reach one bank at one SRAM edge
     - The read goes first and the write waits in the bank's deferral queue. Neither latency changes. The read
       returns the row's content without that write, which was accepted at t-1.
   * - A read of a cell still in the deferral queue
     - The cell comes from the queue entry, with the same latency of 6. A later drain of the entry to the SRAM does
       not change the output.
   * - Two deferred writes to one row of one bank
     - This happens when a row comes back while its previous cell still waits in the deferral queue. The writes
       reach the SRAM in the order accepted, so the newer one remains. A read returns the newest write accepted at
       t-2 or earlier.
   * - A row offered again within the rules
     - The new cell reaches the bank after every read of the old one, so old reads return the old cell and reads of
       the new handle return the new cell.
   * - A row offered again against rule 2 or 3
     - Not checked. Writes to one bank still reach its SRAM in the order accepted, and every read returns the
       newest write accepted at t-2 or earlier, whatever cell that is.
   * - A bank masked while writes to it are in flight
     - Cells already accepted, or set aside for a port, are stored and get their handles normally. Later cells
       avoid the bank (see the register table for the delay). Reads of a masked bank are served.
   * - A row offered at the edge where its FIFO gives a row to a grant
     - Both happen at that edge. Ready never counts on a pop at the edge it is sampled, so the FIFO cannot
       overflow.
   * - Ring commands during a core reset
     - Answered normally. A BANK_MASK whose WRITE response leaves between core edges R and S+2 applies from the
       first reservation after the reset.
   * - A snapshot during a core reset
     - It is accepted (response B) and stays busy until the core is out of reset and copies its values, which then
       count from the reset on. If the core had already copied its values when the reset began, the snapshot
       completes with those values.
   * - SNAPSHOT or SNAPSHOT_CLEAR while busy
     - Response E with STATUS as data. The snapshot in progress is not disturbed.
   * - A ring reset during a snapshot
     - The snapshot is abandoned and the snapshot registers read 0.
   * - A core event at the edge where SNAPSHOT_CLEAR copies
     - It counts towards the next snapshot.
   * - Ring words during a ring reset
     - Dropped, as given under `Ring reset`_. The core keeps working.

Release 1.2
-----------

Release 1.2 is release 1.1 with ``clk`` at 1.25 GHz (period 0.8 ns). Everything on this page holds for it with
that period. Throughput is counted over cycles of 0.8 ns, so four cells each way at every edge give 640.0 Gb/s, and
release 1.2 requires at least 639.3 Gb/s each way. A testbench that counts cycles of 0.888 ns gets the same figure
after scaling its own by 0.888/0.8, which is how the grade's sign-off takes it.

The reset rules given in ns stay as they are. Only their terms counted in ``clk`` cycles get shorter, so every one
is still sufficient. For example, 2 cycles of ``clk`` take 1.6 ns, less than the 1.78 ns that ``rst_n`` must be held
low, and a simultaneous release needs 15 + 3 x 0.8 = 17.4 ns, less than the 17.7 ns required.

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again for power, and everything on this page holds for it as for release 1.2, in
every cycle. Its lane output registers are clock-gated, but a gated register holds zero, which is what it would load,
so no port or register seen here changes. The block holds 16 more flip-flops on its scan chains.

Release 1.6
-----------

Release 1.6 is release 1.1 with one more read-only register, DEFERRALS at 0x13. Everything else on this page holds
for it as for release 1.1, and no port changes. Releases 1.0 to 1.5 answer a READ of 0x13 with F, as for any
unknown address.

DEFERRALS counts the cells that joined a deferral queue, which are the accepted cells that met a read or an earlier
deferred cell at their bank (see `Writing cells`_ and `Requests that meet`_). Each such cell counts once. The live
count is 32 bits wide and stays at 0xFFFF_FFFF once it gets there, until it is cleared. It is kept in the core
domain with the other live values, so a core reset and SNAPSHOT_CLEAR clear it and a snapshot copies it at the same
core edge as the others. A ring reset clears the snapshot register to 0, and a WRITE to 0x13 gets response F.

A deferred cell accepted at edge a enters its bank's deferral queue at edge a+4 and is counted in the live value at
edge a+6. The two edges from queue to count are the same for every cell, and the rules of `Status snapshot`_ apply
to the edge at which the cell is counted. For example, when SNAPSHOT_CLEAR copies the live values at edge C, a
deferred cell accepted at C-7 is counted at C-1 and is in that snapshot, while one accepted at C-6 is counted at C
and goes to the next. No deferred cell is lost or counted twice.

A core reset clears the live value at edge R+3, where the rest of the core is reset, together with every deferral
still on its way to it. The count after a reset therefore holds only cells accepted after the reset.
