Chuzhou-PBUF plan
=================

Chuzhou-PBUF is one of the 16 slices of the shared packet buffer in a 6.4 Tb/s cut-through switch. A slice serves
four 100GbE ports and holds 64 KB of the 1 MB buffer, as 16 single-port SRAM banks of 256 rows of 128 bits. Four
ingress ports write one cell each per cycle, the queue manager gets a handle (bank and row) for every cell, and
four read lanes bring cells back to four egress ports. At 1.125 GHz that is 576 Gb/s each way.

The bank organization and the fields kept with each cell follow the banked shared-memory switch of "Multi-bank
based Switch Architecture with Flexible Scheduled Buffering of Packets" (Sections 2 and 3). A cell is stored in one
of many banks, and the packet ID, the cell's index within the packet and the output port travel with it. Unlike
that design, we do not keep a flow in one bank. Each cell goes to a random bank, which spreads the load without
any per-flow state. Our banks are single-ported, so reads and writes meet at the banks, and most of this plan is
about how they are kept apart without ever holding up a cell that has been accepted.

The ports, registers and every outcome that verification checks are given in Chuzhou-PBUF interface. This plan
explains how the block gets there, and gives the floorplan, clocking and budgets.

Data flow and units
-------------------

A cell enters on the west edge, crosses to its bank tile, and waits there at most a few cycles for its SRAM. Its
handle leaves on the north edge two cycles after the cell was accepted. A read request enters on the north edge,
drops down to its bank tile, and the cell leaves on the east edge six cycles later. The register ring passes
along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Where
     - Contents
   * - ingress
     - west strip
     - port registers, ``ing_ready`` registers, packet state and counters, its own copy of the group
       permutation, port-to-group crossbar, the four group launch registers
   * - allocator
     - north strip, above the keep-out
     - random source, group permutation, bank reservations, the 16 free-row FIFOs of two rows, the occupancy
       counters
   * - handle unit
     - north strip
     - handle assembly and the handle output registers
   * - read request unit
     - north strip
     - read input registers, the banks-read register, lane-conflict check
   * - bank tile (x4)
     - one per bank group
     - arrival register, bank input registers, per-bank arbitration, deferral queues, pending-write table, four
       SRAM wrappers, lane output registers and the merge with the lanes of the tile to the west (tile 0's lane
       output registers stand in the north and south strips and are clocked as the rest of the tile)
   * - egress
     - east strip
     - egress output registers
   * - ring node and status
     - south strip, below the keep-out
     - ring stage, configuration, snapshot registers, core-side counters and the crossings between the clocks

The ingress, read request and egress buses each have one station register between their end registers (four
ingress stations, the request station and four egress stations). Where they stand, and the layers the buses use,
are set in Chuzhou-PBUF bus plan.

Group g is banks 4g to 4g+3 and lives in tile g. Every cycle a permutation of the four groups over the four ports
gives each port a group of its own, so two ports never write one bank in the same cycle. The permutation is drawn
two cycles ahead and kept in a short pipeline of registers, with a copy in the ingress strip. Each cycle's
permutation is therefore known when the reservations for that cycle are made, and the crossbar select is never in
the allocator's loop.

The random bits come from a 31-bit Fibonacci LFSR (x\ :sup:`31` + x\ :sup:`18` + 1), advanced 24 places a cycle.
Each of the 24 new bits is the XOR of at most three bits of the last state. A core reset loads the fixed seed
0x1D87_2B41 and the identity permutation (port p owns group p). Port 0 draws one of the four groups from 2 bits,
port 1 one of the three left from 8 bits split 86/85/85, port 2 one of the last two from 1 bit, and port 3 takes
the group that remains.

Write pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Edge or cycle
     - Step
     - Where
   * - cycle a-2
     - allocator reserves a bank of group g for the port that will own g in cycle a
     - north strip
   * - edge a-1
     - ``ing_ready`` register loaded from the reservation
     - west strip
   * - edge a
     - cell accepted into the port register
     - west strip
   * - cycle a
     - grant of the reserved bank and the head row of its FIFO, and the crossbar moves the cell
     - north strip and west strip
   * - edge a+1
     - group launch register (valid, bank, row, 128 data bits) and handle fields
     - west strip
   * - edge a+2
     - ingress station and handle output register
     - bus stations and north edge
   * - edge a+3
     - arrival register
     - bank tile
   * - edge a+4 or later
     - SRAM write, directly or from the deferral queue
     - bank tile

There is no skid buffer anywhere in this path. The launch register always loads the port register, and only the
bank and row come from the allocator, so the accept decision never fans out to the data bits.

Reservations two cycles ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The value of ``ing_ready`` that the sender samples at edge a is a register loaded at edge a-1, so it has to be
computed in cycle a-2. In that cycle the owner of the group in cycle a-1 has not yet taken its bank and row. A
check that only looks at cycle a-2's state can therefore promise the same last row to two ports. For example, let
bank 0 be the only eligible bank of group 0, with one free row. Port 0 owns group 0 in cycle a-1 and port 1 in
cycle a. Seen from cycle a-2, bank 0 looks sure for port 1, but port 0 takes the row in cycle a-1 and port 1's cell
is accepted at edge a with no bank. With no skid buffer it would be lost.

So in every cycle c the allocator reserves, for each group, one bank for whichever port owns the group in cycle
c+2. The reservation goes into two pipeline registers. At edge c+1 the port's ``ing_ready`` is loaded from it, and
in cycle c+2 the grant takes the reserved bank and the row at the head of its FIFO without looking again. The
FIFO pops at edge c+3. If no cell was accepted, or the port is dropping (see `Resets`_), the reservation is
released. The sure check of the next cycle has already counted it as taken.

In cycle c bank b is sure for grant cycle c+2 when all three hold:

1. the synchronized BANK_MASK does not mask it;
2. its FIFO count after edge c, less g and less r, is at least 1;
3. Q(c+3) + g + r < ``DEFER_DEPTH``.

Here g is 1 if cycle c's grant went to bank b, and r is 1 if the reservation for cycle c+1 is for bank b, which
we count as taken. Q(e) is the bank's queue occupancy right after SRAM edge e (see the next section). The write
granted in cycle c reaches the SRAM at edge c+4 and the reserved one at c+5. Reads at those edges are not yet
known, so both writes are counted as deferred, and the new write's own slot at edge c+6 is counted as deferred
too. The queue then never holds more than ``DEFER_DEPTH`` entries. A row offered at edge c+1 is not counted
either. The check is conservative by at most two cycles' worth of events, and the stall figure includes that cost.

Whether cycle c's grant happened is known only late in the cycle, because the take comes from the ingress strip.
The allocator therefore works out every bank's sureness and its random pick for both outcomes (the owner's cell
was taken, or not), and the take selects one of them just ahead of the reservation register. The ingress strip
likewise receives both ready values of each group and selects with its own take, using its copy of the
permutation for cycle c+2. Each of the two long wires then enters the last mux of its path.

Within a group, the search for a sure bank starts at a random member and runs up or down, both chosen with 3
random bits, and the first sure bank in that order is reserved. Of two sure banks each is equally likely, and of
three the one between the other two is chosen with probability 2/8 and the others with 3/8. The search order
comes from registers alone, so it is turned into a precedence matrix first and the sure bits pass through two
gates only.

The mask applies only here. A write that is reserved or granted when its bank becomes masked completes normally.

Bank arbitration and the occupancy model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each SRAM edge a bank does one of three things, in this order of priority: the read scheduled for that edge, the
oldest deferred write, or the write in the arrival register. An arriving write that does not get the SRAM joins
the bank's deferral queue. The tile never writes an arriving cell to the SRAM while its queue holds a cell,
whatever the rows, so each bank's writes reach its SRAM in the order they were granted. With Q the occupancy and
w the arriving write (0 or 1), the next occupancy is Q + w after a read, Q - 1 + w after a drain, and 0 when there
is neither a read nor a queued write. A full queue with no read and an arriving write drains its oldest entry and
takes the new one at the same edge, so the queue must allow a push and a pop together when full.

The queue is a ring of ``DEFER_DEPTH`` entries with head and tail pointers, so entries never move. Each entry
(row and data, 136 bits) has its own clock gate, enabled only by a push.

The allocator keeps one 2-bit counter per bank that replays exactly this rule. In cycle c it holds Q(c+2), and the
allocator forms Q(c+3) from it with the read at the banks-read register and the write that the launch register
holds, both of which reach SRAM edge c+3. It takes that write from a copy of its own, one bit per bank loaded with
the grant at the same edge as the launch register, so the loop has no wire to the ingress strip. The counter loads
Q(c+3) at edge c+1. Every read that reaches an SRAM by edge c+3 is already registered, and every write that arrives
by then was granted in cycle c-1 or earlier, so Q(c+3) is exact. The counters sit next to the allocator, so the loop
from occupancy to the next reservation closes in one cycle with no wires to the tiles. An assertion in the RTL holds
each counter's value in cycle c equal to its bank's real occupancy after edge c+2.

The read request unit decodes the banks named by the valid lanes at the pins into one bit per bank, registered
at the same edge as the read input registers. The allocator's loop thus starts at a register, and both outcomes
of the read step are worked out before the read bit selects one.

Pending-write table
~~~~~~~~~~~~~~~~~~~

A read can name a cell that is still queued. The pending-write table holds one tag (valid, row) for each
deferral entry of a bank. During cycle t+2, while the read is in the bank input register, its row is compared
with the tags of the queue as it stands after edge t+2, and the newest matching entry wins. At the read's SRAM
edge t+3 that entry's data is copied into a forward register, so a later drain does not disturb it. A write that
arrives at edge t+3 is queued behind and is not seen. The lane output register takes either the SRAM output or
the copy. One entry mux serves both the drain and the copy, because a read and a drain never meet at one edge.

A row may be back on the free list, and even granted again, while its previous cell still waits in the queue, so
the queue can hold two cells of one row. The strict write order and the newest match keep the older cell out of
every read of the newer one. A handle, not an SRAM row, is therefore what the queue manager owns.

The earliest legal read of a cell accepted at edge a is taken at a+3 and reaches its bank input register at a+5.
The cell was in the arrival register at a+3, so by edge a+4 it is in the SRAM or in the queue, and the table needs
no tags on the arrival register or the stations. If a change to the pipeline ever lets a read overtake its write
into the tile, the table has to cover those registers too.

Read pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Edge or cycle
     - Step
     - Where
   * - edge t
     - read input register and banks-read register, then the lane-conflict check in cycle t
     - north strip
   * - edge t+1
     - request station
     - bus stations
   * - edge t+2
     - bank input register, then the pending-write lookup in cycle t+2
     - bank tile
   * - edge t+3
     - SRAM read or copy of the matching queue entry, with the forward and lane selects registered
     - bank tile
   * - edge t+4
     - lane output register, then the merge through the tiles to the east
     - bank tile
   * - edge t+5
     - egress station
     - bus stations
   * - edge t+6
     - egress output register
     - east edge

The latency is six cycles for every read, with no exceptions. A read scheduled for an edge always wins its bank,
which is why the writes, not the reads, do the waiting. When two lanes name one bank, the lowest lane keeps it and
the others are cancelled in cycle t, so a tile never sees two reads of one bank. The allocator's counters see the
banks-read register, in which a bank named by two lanes is still read once.

Each bank registers its forward select and its lane select (one-hot by lane) at edge t+3 in four copies, one for
each 32 bits of the read word, so no select drives more than 32 mux bits on the way to the lane output registers.
The SRAM output is used only through these registered selects, so the macro's unknown output after an edge
without a read never reaches a control signal.

Lane outputs are zero when they are not valid. Each tile ORs its own lane output registers into the lanes that
come from the tile to its west, tile 0 starting from zeros, and tile 3's lanes feed the egress stations. The
merge is spread over the tile channels, so only 516 lane wires cross any tile boundary, and the latency is the
same as with a merge at the stations. Synthesis builds each tile apart to keep it so. Built flat, the four tiles'
lane registers met in one gate beside the station, and the boundary between tiles 2 and 3 carried three tiles'
lanes.

Each lane crosses the macro columns in its own quarter of the die's height, the quarter of its station and pins
(lane 0 in the north quarter). The lane output registers and merge gates of a tile stand in the tile's channel in
that quarter, so a lane runs straight east from channel to channel on M6.

Clocks
------

``clk`` runs at 1.125 GHz (0.888 ns) and ``ring_clk`` at 200 MHz, asynchronous to it. In scan shift both run at
100 MHz.

The core clock enters at the middle of the south edge and drives one tree for registers and SRAMs. Each SRAM clock
pin hangs on its tile's branch about 40 ps ahead of the tile's registers, through a buffer of its own whose wire to
the pin is routed on M4 and M5, the layers on which its delay is estimated. The buffer starts at the SRAM's clock
pin and may move up to about 30 um away along the branch to trim the lead, which is held to 40 +- 10 ps at the slow
corner on extracted wires. The tree stage sets the lead on placement parasitics. In the 1.25 GHz grade the routed
ECO measures every lead again on its own extraction, and gives an SRAM whose lead lies more than 9 ps off another
buffer size or a nearer tree net within 40 um of its buffer (run g25_sram_leads). The lead takes 40 ps from the SRAM
input stage and gives 40 ps to the read stage, both of which can afford it. It also covers most of the hold that
every SRAM input needs. The timer takes the macro's 50 ps hold as it stands, because the constraints derate delays
and not timing checks, and adds the 8 ps hold uncertainty. An SRAM input path, counted from its launching
register's clock pin with the clock to output, must therefore take at least 50 + 8 ps less the SRAM's lead at the
corner being checked. With the lead at its lowest at the slow corner, 30 ps, that is 28 ps, which the logic between
a tile's registers and its SRAMs nearly always has, and hold repair pads the rest. The lead shrinks with the clock
tree's delay at the fast corner, where no lead is stated, and sign-off's hold check at every corner judges what is
left. Port registers on all four edges are held within 30 ps of the mean clock arrival. The ring clock has its own
small tree in the south strip.

These are the crossings between the two clocks:

* ``rst_n`` and ``ring_rst_n``, each through a two-flop synchronizer in its own domain, and the ring node's
  synchronized reset also into ``clk`` for the packet-open bits;
* BANK_MASK, through a two-flop synchronizer per bit, as a quasi-static value;
* the snapshot request into ``clk`` and the acknowledge into ``ring_clk``, each through a two-flop synchronizer;
* the clear flag and the 65 bits of held snapshot data, which are stable whenever the synchronized signal that
  qualifies them is high.

Every path between the two clocks has a maximum delay of one core period in the constraints, and no hold check.
The clear flag and the held data then settle well before the synchronized control that lets them be used.

Resets
------

Both resets are asserted and released through synchronizers. All flip-flops outside the synchronizers have a
synchronous reset or none, because the kit's scan flip-flops have no asynchronous clear. Datapath registers carry
no reset.

An asynchronous assertion would reach live handshakes. A sender's path to our port registers may take up to 355 ps
(485 ps for the queue-manager links), so a ``rst_n`` edge 200 ps before a clock edge would change ``ing_ready``
while the sender is sampling it, and the same edge would enter the D logic of every synchronous-reset register at
an arbitrary time. We therefore synchronize assertion as well as release. The synchronizer output (reset_early)
clears the ``ing_ready`` and ``qm_free_ready`` registers. Each core unit (the four tiles, ingress, allocator,
handle, read request, egress and status units) and each of the nine stations delays the synchronized reset
through a late-reset register of its own, which resets everything else in that unit one cycle later. Ready is
then low before any logic behind it is reset, and the last transfer lands in logic that is still running and is
cleared with it one edge later. With a late-reset register in every unit, each reset tree stays inside its unit.
There is no gate between any register and its pin.

A core reset alone empties the FIFOs, queues and tables, so handles already returned may point at cells that never
reached their SRAM, and rows that the queue manager gave us are gone. Rather than try to save any of that, a core
reset voids every handle and every row. The queue manager sees the same reset, discards every handle and partial
packet, and treats all 4,096 rows as free. The SRAMs are not cleared.

A packet cut by a core reset must not be parsed from its middle, or its next cell would be taken as a header. Each
port keeps a packet-open bit, updated at the acceptance edge by every accepted cell and not cleared by a core reset
alone. The late reset therefore already sees the cells accepted up to edge R+2. During the reset a port whose bit
is set is marked to drop the rest of the packet, up to and including its ``ing_last``. A dropped cell is not a
take, so it releases its reservation, and it is counted in DROPS. A reset between packets drops nothing. The
packet-open bits are cleared only when the core's late reset and the ring reset, synchronized into ``clk``, are
both asserted, and no port is marked to drop then. The exact timeline is given in Chuzhou-PBUF interface (Resets).

The ring reset that the core sees is the ring node's own synchronized reset, taken into ``clk`` through a second
two-flop synchronizer. The core thus sees a ring reset exactly when the ring node does, 2 to 3 ring cycles after the
pin, and a ``ring_rst_n`` pulse that no ring edge samples changes nothing. Release 1.0 synchronized the pin itself
into ``clk``. There, a glitch that the ring node missed could still reach the core, and if it met a core reset the
packet-open bits were cleared, so the rest of every packet cut by the core reset was taken as a new packet. Release
1.1 changes this one connection as an ECO on the 1.0 layout (see Releases).

A ring reset alone stops the ring node, returns BANK_MASK to 0 and clears the snapshot registers. The core follows
the mask through its synchronizers while traffic goes on.

In ``test_mode`` each reset synchronizer's early output and every late reset are taken straight from the pin. The
late-reset registers load the synchronized reset, not the bypassed one, so that in the first cycle after
``test_mode`` falls they agree with the synchronizer. The copy of the ring reset that reaches the core has no bypass
of its own. It takes the ring synchronizer's late output, which in ``test_mode`` is the pin, as the 1.0 copy was.

Ring node and status
--------------------

A word takes exactly one ring cycle from the ring node's input register to its output register, and a command
addressed to this slice must be answered in the slot it arrived in, since the next slot may already carry another
word. Configuration (BANK_MASK) therefore lives in the ring domain. Status cannot, because a lane conflict lasts
one core cycle and would fall between ring edges about 82% of the time. So the sticky bit and counters live in the
core domain.

A read of a core value cannot be answered within one ring cycle, and a late answer would collide with passing
words. Instead, SNAPSHOT starts a four-phase handshake. The ring node raises a request with a clear flag. The core
registers a take when it sees the synchronized request, and at the next edge copies its live values into held
registers (and, for SNAPSHOT_CLEAR, clears the live ones at the same edge) and raises the acknowledge. The take is
registered because it enables every held bit and clears every live one. The ring node, seeing the synchronized
acknowledge, copies the held values into its snapshot registers and drops the request, and the core then drops the
acknowledge. Busy covers the request and the synchronized acknowledge, so a new request never meets an old
acknowledge. READs are answered at once from the snapshot registers.

The held registers load only when the core takes a request, and they carry no reset. During a core reset the
acknowledge can fall with the request but never rise. If the reset cleared it instead, the core could take the
same request again and change the held data while the ring node is copying it. So a snapshot that was already
acknowledged completes with the data it holds, and a request that arrives during a core reset waits until the
reset ends.

The events reach the status unit from the far edges of the block, so they are registered there before they reach
the counters. STALLS adds up to four stalled port-cycles a cycle and saturates at 2\ :sup:`32` - 1. Its low three
bits take the registered count, and their carry only selects between the upper bits and their increment. The
upper 29 bits are built as segments of at most eight bits, each with a register that is set while the segment
holds all ones, so no carry runs further than eight bits.

Test
----

The block has two modes, functional and scan shift. It is fully scanned with 16 chains. Chains 0 to 14 hold the
``clk`` flip-flops and chain 15 the ``ring_clk`` flip-flops, so no chain crosses clocks. The reset synchronizers and
the units' late-reset registers stay off the chains. The shipped netlist has 15,945 registers, of which the ring
node holds 184 and the synchronizers and late-reset registers a few dozen, so a core chain holds 1,049 or 1,050
flip-flops and one load takes about 10.5 us at 100 MHz. The chains differ in length by one flop at most, and the
scan check shifts each through its own length. Every clock gate is a wrapped kit gate whose scan enable is tied to ``scan_en``, so every
register on a chain shifts. The chains are stitched by location after the first global placement, and again by
clock branch once the clock tree stands, so that nearly every hop from one flop to the next shares its leaf buffer
and needs no hold buffer. ``scan_en`` reaches the scan enable pins through a buffer tree that the flow builds at
placement, with up to 32 pins on a leaf buffer and about eight levels in all.

Size and DEFER_DEPTH
--------------------

``DEFER_DEPTH`` sets the deferral entries per bank. It may be 1 to 3, the range of the allocator's 2-bit
occupancy counters, and the RTL default is 3. Trial synthesis of the full RTL at each depth, at the slow corner
with the functional constraints, gave these sizes (run synth_d123):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - ``DEFER_DEPTH``
     - Cells
     - Registers
     - Cell area (um\ :sup:`2`)
   * - 1
     - 34,006
     - 11,235
     - 5,395
   * - 2
     - 36,824
     - 13,427
     - 6,228
   * - 3
     - 41,800
     - 15,651
     - 7,078

The second entry costs about 2,800 cells and the third about 5,000, where the first estimate allowed 9,000 for
each. The depth was to be set to come nearest the estimated 50,000 cells, and depth 3 does (16% under), so it is
the shipped depth. These are flat trial syntheses (run synth_d123). The shipped flow keeps the bank tiles whole,
which gives 44,462 cells and 7,311 um\ :sup:`2` at depth 3 (11% under the estimate). About a quarter of the cells are one inverter per flip-flop, because the kit's flip-flops have
only an inverted output and synthesis keeps each register's polarity for the equivalence check.

Depth 1 is not usable. At full load and depth 1 the cycle model of the whole slice gives 13,605 stalled
port-cycles per million and 568.7 Gb/s each way, which is 13.6 times the stall limit and below the throughput
limit of Chuzhou-PBUF interface. At depths 2 and 3 it saw no stall in its window (Chuzhou-PBUF protocol model
check, Stall rate).

Floorplan
---------

The outline follows from the 46% starting utilization, counted as cell and macro area over core area. At the
shipped depth synthesis gives 7,078 um\ :sup:`2` of cells, and the macros take 22,472 um\ :sup:`2` (16 x 16.72 x
84 um from the macro's LEF), so the core needs 29,550 / 0.46 = 64,240 um\ :sup:`2`. The die is 2:1 and keeps a
margin m = 2.16 um around the core, so we solve (W - 2m)(W/2 - 2m) = 64,240 for the die width. That gives a die of
364.9 x 182.5 um around a core of 360.6 x 178.2 um. For the netlist of run place_d3 the same rule gave a die of
364.8 x 182.5 um, and the outline was fixed at RTL freeze at 365.0 x 183.0 um at most. Synthesis now keeps the bank
tiles whole (see Read pipeline), which brings the cells to 7,311 um\ :sup:`2`, so the floorplan script takes the
fixed outline and puts the core on the site and row grid inside it: a die of 365.0 x 182.8 um around a core of
360.7 x 178.5 um, which starts at 46.3%. Every position below derives from that outline and the keep-out.

The process and voltage monitor's keep-out is a square of a tenth of the die, 81.8 um a side, centred at x = W/3 =
121.7 um and y = H/2. It spans x = 80.8 to 162.5 um and y = 50.5 to 132.3 um, and carries hard placement blockage
and routing blockage on M1 to M5. M6 and M7 may cross it with no repeater inside. Above and below it, the north and
south strips are 48.3 um tall.

The 16 SRAMs stand in eight columns of two. The core is 178.5 um tall, so two 84 um macros flush with the north and
south core edges would leave 10.5 um between them. Whenever that gap would be under 14 um, the floorplan script
stacks the two macros of a column from the south core edge, 0.48 um apart with no rows between them, and leaves the
spare height at the north edge. The north macro's lowest pin sits 0.048 um above its edge, where an abutting macro's
M4 obstruction would leave the router no legal way in. A tile is two columns with their pin edges facing a channel
of 22 um that holds the tile's logic, the west column mirrored (MY) and the east column unrotated (R0). A tile is
therefore 2 x 16.72 + 22 = 55.4 um wide. From west to east, in die coordinates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Strip
     - x from (um)
     - Width (um)
   * - core margin
     - 0
     - 2.2
   * - ingress strip
     - 2.2
     - 22.0
   * - tile 0
     - 24.1
     - 55.4
   * - clearance
     - 79.6
     - 1.2
   * - keep-out column, with the north and south strips
     - 80.8
     - 81.8
   * - clearance, the same as on the west side
     - 162.5
     - 1.2
   * - tiles 1 to 3
     - 163.7
     - 166.3
   * - egress strip, taking the remaining width
     - 330.1
     - 32.8

The keep-out's west edge, at W/3 - W/(2 sqrt 20) = 0.2215 W, must clear tile 0 by at least 1 um. With a full
ingress strip tile 0 ends at m + 22 + 55.4 = 79.6 um, which needs W >= 363.8 um. On a narrower die the floorplan
script narrows the ingress strip rather than change the utilization, down to 14 um. On the east side, the
keep-out's east edge at 0.4451 W, a 1 um clearance, three tiles and an egress strip of at least 27 um must fit
inside the core, which needs W >= 354.1 um. The script fails if the keep-out comes closer than 1 um to a tile. The
outlines for the sizes of run synth_d123 show that every allowed depth fits:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - ``DEFER_DEPTH``
     - die (um)
     - keep-out side (um)
     - ingress strip (um)
     - clearance (um)
     - egress strip (um)
   * - 1
     - 354.6 x 177.4
     - 79.3
     - 19.9
     - 1.0
     - 27.2
   * - 2
     - 359.7 x 179.8
     - 80.4
     - 21.0
     - 1.0
     - 30.1
   * - 3
     - 364.9 x 182.5
     - 81.6
     - 22.0
     - 1.2
     - 32.8

At every depth the two macros of a column are stacked 0.48 um apart. Rows shorter than 14 um next to a macro, such
as those in the clearances, are removed, because they would get no tap cells.

Pins go on the edges that their logic faces:

.. list-table::
   :header-rows: 1
   :widths: 14 56 14

   * - Edge
     - Pins
     - Count
   * - west
     - ingress, port by port from north to south
     - 524
   * - east
     - egress, lane by lane from north to south
     - 516
   * - north
     - queue-manager links, above the keep-out
     - 380
   * - south
     - ring, scan, clocks and resets, below the keep-out, with ``clk`` at the east end of that span, the point of
       it nearest the middle of the edge
     - 136

Only M6 runs east and west over the keep-out, with about 1,280 tracks in its 81.6 um. The ingress groups of tiles
1 to 3 (about 420 wires) cross it on M6, which carries no power straps there. Tile 0's egress lanes (516 wires)
would leave too few tracks, so lanes 0 and 1 pass through the north strip and lanes 2 and 3 through the south
strip, on M4 and M6, each pair on the side of its quarter. Layers, track counts, station
locations and repeater budgets for every long bus are set in Chuzhou-PBUF bus plan, and a check script holds the
placed design to it.

Power grid
~~~~~~~~~~

M1 and M2 carry the row rails. M5 and M6 straps form the lower mesh, and the M5 straps cross each SRAM's M4 supply
pins. The keep-out gets no straps below M7. M7 straps lead up to M8 and M9 straps drawn on the chip grid's pitch,
so the top's M8 and M9 continue over the block, and the block's supply pins are its M9 straps.

Static IR drop is held to 3% of 0.63 V, which is 18.9 mV per rail at the slow corner, measured from the block's M9
pins. Each SRAM counts as 2 mW at one access per cycle, or 3.2 mA, and the 16 of them draw 51 mA. The logic's
share comes from the power analysis with the workload's activity. The chip's own grid drop down to our M9 pins
comes on top of this and is budgeted at chip level.

Timing budgets
--------------

Every stage gets one cycle of 888 ps at the slow corner (0.63 V, 100 C). We take off 27 ps of setup uncertainty,
apply 5% OCV to the data path, and derate the SRAM by 10% instead, because it has only a typical view. For the
flip-flops we use the kit's slow-corner figures of about 80 ps clock to output and 15 ps setup.

We checked the SRAM figures in the macro's Liberty. It has a single typical corner (0.7 V, 25 C). Clock to
``rd_out`` is 218 ps for every input slew and load in its table, output transition runs from 9 to 227 ps with
load, and ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` each need 50 ps of setup and 50 ps of hold. Its minimum
clock period is 157 ps. Derated, that is 240 ps clock to output and 55 ps of setup, which the budgets use. The timer
derates the delays only and takes the 50 ps checks as they stand. Every figure in the
table that involves the SRAM is an estimate for this reason.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Stage
     - Fixed costs
     - Left for logic and wire
   * - register to register, in one area
     - 27 uncertainty, 80 clock to output, 15 setup, 5% OCV
     - 726 ps
   * - bank-choice loop (occupancy to reservation)
     - as above, all within the north strip
     - 726 ps
   * - grant (allocator to launch register, about 270 um)
     - as above
     - 726 ps
   * - SRAM input (arbitration to SRAM pins)
     - SRAM clock 40 early, 55 setup (estimate)
     - 649 ps
   * - SRAM read (to lane output register)
     - SRAM clock 40 early, 240 clock to output (estimate)
     - 615 ps
   * - ingress input (pin to port register)
     - 355 input delay
     - 468 ps
   * - queue-manager input
     - 485 input delay
     - 344 ps
   * - ``ing_ready`` output (register to pin)
     - 355 output delay
     - 402 ps
   * - handle and ``qm_free_ready`` output
     - 485 output delay
     - 278 ps
   * - ring, in and out
     - 2 ns each way of a 5 ns cycle
     - over 2 ns

Hold at the SRAM pins follows the rule in `Clocks`_. The long buses need one station each way, whose places
and budgets are in the bus plan.

After placement at the shipped depth every endpoint meets setup with ideal clocks (run place_d3). The worst paths
were the stall counter's carry at +38.0 ps and the bank-choice loop from the read registers to the reservation at
+69 ps. The stall counter has since been split into the segments described above.

Budgets at 0.8 ns
~~~~~~~~~~~~~~~~~

Release 1.2, the 1.25 GHz grade (see `Releases`_), works the same budgets from a cycle of 800 ps. The 5% OCV
applies to the whole data path from the launching clock pin, the flip-flop's 80 ps clock to output included, but
not on the port delays, the setup, the uncertainty or the SRAM's derated clock to output. The constraints derate
the clock paths by the same 5%, and the timer gives back the part that launch and capture share. The rest, up to
about 15 ps on a path across the die, is not in these budgets and is taken from the layout's slack. A stage
between two registers therefore leaves (888 - 27 - 15) / 1.05 - 80 = 726 ps in the table above, and
(800 - 27 - 15) / 1.05 - 80 = 642 ps here. Figures are rounded to the nearest ps, except that the table above
gives the SRAM input's 649.5 ps as 649.

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - Stage
     - Worked at 800 ps
     - Left for logic and wire
     - At 888 ps
   * - register to register, in one area
     - (800 - 27 - 15) / 1.05 - 80
     - 642 ps
     - 726 ps
   * - bank-choice loop (occupancy to reservation)
     - as above
     - 642 ps
     - 726 ps
   * - grant (allocator to launch register, about 270 um)
     - as above
     - 642 ps
     - 726 ps
   * - ready branch (allocator to ``ing_ready``'s register, about 250 um)
     - as above
     - 642 ps
     - 726 ps
   * - SRAM input (arbitration to SRAM pins)
     - (800 - 40 - 27 - 55) / 1.05 - 80
     - 566 ps
     - 649 ps
   * - SRAM read (to lane output register)
     - (800 + 40 - 27 - 15 - 240) / 1.05
     - 531 ps
     - 615 ps
   * - ingress input (pin to port register)
     - (800 - 355 - 27 - 15) / 1.05
     - 384 ps
     - 468 ps
   * - queue-manager input
     - (800 - 485 - 27 - 15) / 1.05
     - 260 ps
     - 344 ps
   * - ``ing_ready`` output (register to pin)
     - (800 - 355 - 27) / 1.05 - 80
     - 318 ps
     - 402 ps
   * - egress output (register to pin)
     - (800 - 355 - 27) / 1.05 - 80
     - 318 ps
     - 402 ps
   * - handle and ``qm_free_ready`` output
     - (800 - 485 - 27) / 1.05 - 80
     - 194 ps
     - 278 ps
   * - ring, in and out
     - 2 ns each way of a 5 ns cycle
     - over 2 ns
     - over 2 ns

Every stage of ``clk`` loses the same 84 ps (88 ps before OCV), the port stages included, because the port delays stay
the same in ps.

The ready branch carries the allocator's two sure values of each group across the die to the ingress strip, where
the take and the permutation select one and the reset clears it, all in the cycle before ``ing_ready`` is given.
In run g25_baseline, with no SLVT cells, the allocator's paths out of it, this branch among them, kept at least
+54.7 ps at the clock tree stage (slow corner, placement parasitics), and in run g25_slvt no path into
``ing_ready``'s register had less than 60 ps.

The SRAM input row counts from the mean clock of the tile's registers, which the SRAM leads by 40 ps. A path
launches at its own register's clock, so a register clocked later gets less by the difference. The deferral entries
sit behind their clock gates and are the latest. In run g25_baseline the worst one launched 84 ps after its SRAM's
clock (with the derates), and its path through the pending-write compare to ``wd_in`` missed by 43.2 ps at the
clock tree stage without SLVT cells. With them (run g25_slvt) the SRAM input paths kept +5.0 ps.

The SRAM clock lead stays at 40 +- 10 ps. The lead only moves time between the SRAM input and read stages, and the
shorter cycle takes 84 ps from both, so the balance between them does not move. The two would be even at a lead of
58 ps at either period. The lead stays at 40 because the input stage is the harder one in the layout. Its worst path in run
lane_b3 started at a deferral entry behind its clock gate, whose clock arrives 120 ps after the SRAM's, while the read
stage holds only the forward and lane selects and the wire to the lane's quarter of the channel. A larger lead would
take time from those input paths. A smaller one would give the read stage less room around the SRAM's 240 ps clock to
output, which is now 30% of the cycle, and would need more hold repair at the SRAM pins. Hold does not depend on the
period, so the rule in `Clocks`_ stands as it is. At the ends of the window
the read stage keeps 522 ps (lead 30 ps) and the input stage 556 ps (lead 50 ps).

SLVT budget
~~~~~~~~~~~

Releases 1.0 and 1.1 use no SLVT cells. Release 1.2 may put them on up to 28% of the standard cells, and they are its
main lever for setup. On release 1.1's layout every setup slack of ``clk`` would fall by 88 ps, so every path that had
less than that in run signoff_rel4 has to get faster, the worst (+29.8 ps at SS) by about 58 ps. The SLVT cells go on
the paths of the stages that miss: the bank-choice loop, the SRAM input and read paths, the grant, the bus stations
and the port outputs. The rest of the block stays on LVT and RVT cells.

The share counts every placed standard cell, with the flip-flops, clock gates and clock-tree and hold buffers, and
leaves out the SRAMs, taps, fill, decap and antenna cells. ``make check-vt`` prints the count of each threshold
voltage and the total, and the layout's repair keeps to its own budget over the same cells. In run g25_slvt repair
was allowed 25%, and every endpoint met at the clock tree stage with 3,331 SLVT cells of 55,405 (6.0%). The
released layout has 6.9% (run signoff_rel6), and its leakage at the workload, SS, is 2.88 mW against release
1.1's 2.67 mW.

Their cost is leakage. In the kit's slow-corner Liberty views (asap7sc7p5t, LVT and SLVT, SS at 0.63 V and 100 C), an
SLVT cell leaks about 6.4 times as much as its LVT twin:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Cell
     - LVT (nW)
     - SLVT (nW)
     - Ratio
   * - ``INVx2``
     - 9.66
     - 61.40
     - 6.35
   * - ``NAND2xp5``
     - 4.13
     - 26.38
     - 6.38
   * - ``AO22x1``
     - 10.29
     - 65.64
     - 6.38
   * - ``BUFx4``
     - 22.56
     - 143.71
     - 6.37
   * - ``DFFHQNx1``
     - 21.52
     - 137.39
     - 6.38
   * - ``SDFHx2``
     - 30.18
     - 192.66
     - 6.38

The views give no ``cell_leakage_power``, so each figure is the cell's leakage averaged over its states (the entry
without a ``when`` condition). Release 1.0's power at the workload was 125.1 mW at SS, of which 2.7 mW was leakage (run
signoff_rel3), and release 1.1's is the same (run signoff_rel4). The macro's view gives each SRAM 128.9 uW of leakage,
2.06 mW for the 16, so the standard cells leak about 0.6 mW. On average over the six cells above, an SLVT cell adds
88 nW to its LVT twin. On 10% of 60,000 cells that is about 0.5 mW more, and at the cap of 28% (16,800 cells) about
1.5 mW, or 0.4% and 1.2% of 125.1 mW. A cell moved to SLVT from RVT costs more, since RVT leaks about a seventh of
LVT.

Input port hold
~~~~~~~~~~~~~~~

An input's minimum delay of 0 counts from the reference register's early arrival, while the port register that
captures it is timed late, so about 800 input port registers need hold buffers. Release 1.1 keeps release 1.0's 3,210
hold buffers (run signoff_rel3) and has +2.49 ps of hold at FF (run signoff_rel4). Release 1.2 clocks the input port
registers about 20 ps ahead of the mean arrival at SS. Each input's hold gains those 20 ps (about half of them at FF),
which should save most of their buffers. The input's setup gives them up, which its 384 ps (ingress) or 260 ps (queue
manager) for a pin-to-register path can afford, and the paths that start at these registers gain them. Sign-off holds
every port register within 5% of the period or 30 ps of the mean, whichever is less. At 0.8 ns 5% is 40 ps, so the
30 ps binds, as at 0.888 ns, and the output port registers stay close to the mean.

Run cts_hold_2 hung the port registers on buffers of their own at earlier tree nets, which made their spread wider,
and the tree builder's ``-latency_as_skew`` alone made the rest of the block later instead. For the grade the clock
tree stage (``flow/port_clocks.tcl``) gives groups of at most 16 input port registers a buffer of their own, hung one
or two levels above their leaf, and keeps each register within 25 ps of the mean. The ingress inputs and the queue
manager's free rows and read rows take it. The valids and read banks of the queue manager keep their leaves, because
their paths had under 10 ps of setup at the clock tree stage. The lead came out near 9 ps at SS and 4 ps at FF, not
20, because one tree level is about 20 ps and the upper nets' long wires shrink less than the cells at FF. Its gain
came on the global routes, where repair padded a third as many hold endpoints (run g25_port_clocks). Sign-off's
clocks check judges the result on the routed block, at every corner.

Verification
------------

The protocol between reads, writes, the deferral queues and the pending-write table is the block's main job. It is
model-checked at the smallest size where requests collide, and the models' sizes, the rules they fixed and the
cases they gave the testbench are in Chuzhou-PBUF protocol model check. Assertions in the RTL hold the handle
latency, each occupancy counter against its bank's queue, every taken cell against a reservation and a row, and
every deferral queue and free-row FIFO against overflow. They are disabled until the reset is a known 0.

The self-checking testbench is written from Chuzhou-PBUF interface. It checks the handle and read latencies at
exactly 2 and 6 and the data of every read on every cell, ``qm_free_ready`` on every link at every edge, and that
every handshake, valid and ring output holds between clock edges. In release 1.0 each run is one seed of one
test. Release 1.1's bench adds ring_glitch and ring_core_overlap, and since sign-off takes at most twelve runs, it
packs reset_edge with core_reset and test_mode with reuse, each pair in one run in which every test starts from its
own power-up with its own seed (for example ``+test=reset_edge+core_reset +seed=4+6``). ``make eco1-sim`` also runs
the 1.0 list one test at a time on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it drives
   * - workload
     - full load both ways, measuring the stall rate and the throughput each way over a window, and giving the
       activity for power
   * - block
     - one group's banks read at every edge, rows withheld from a group, banks masked over the ring, and a
       single eligible bank per group holding one row at a time
   * - reset_packet
     - core resets in mid-packet on every port, between packets, and with both resets, checked against DROPS,
       then every row used again
   * - reset_edge
     - ``rst_n`` asserted just before a clock edge with every valid high, so that the last transfers fall at
       edge R+2, and reads taken at S+3
   * - ring_reset
     - ring resets alone in mid-traffic with banks masked and a snapshot in flight
   * - core_reset
     - core resets alone with banks masked, a snapshot that meets a core reset, and ring commands during one
   * - ring
     - every command and error case, snapshots while busy, lane conflicts at random phases read back over the
       ring, and STALLS against the testbench's own count
   * - reuse
     - rows offered again at once, dropped packets, reads right after the handle, and two writes to one row
   * - findings
     - the model check's cases T1 to T7, M4, M6 and M7 replayed on the whole block
   * - partial_load
     - some ingress ports idle while the others write, so groups see uneven load, and no bank takes more than 3/8
       of its group's cells over the run
   * - test_mode
     - core resets taken straight from the pin with ``test_mode`` high: the core is reset and its outputs low at
       the edge that first samples ``rst_n`` low, cells and rows offered at that edge are still taken, and reads
       taken at the first edge after the release are served
   * - short_reset
     - the shortest pulse of ``rst_n`` (one sampled ``clk`` edge) and then of ``ring_rst_n`` (two sampled
       ``ring_clk`` edges), each alone in mid-traffic at random phases, with a write, a read and a ring word in the
       first cycle that takes them after the release
   * - ring_glitch (1.1)
     - a ``ring_rst_n`` pulse between two ring edges, long enough for two core edges, during a core reset that cuts
       packets on several ports: each cut packet is still dropped to its last cell, the next packet gets the next
       ID and BANK_MASK keeps its value. Then pulses that exactly one ring edge samples, which are ring resets for
       the whole block. It fails on release 1.0.
   * - ring_core_overlap (1.1)
     - ring resets that the ring node sees meeting a core reset in mid-packet, at the interface's overlap rule and
       at both kept bounds: the packet-open bits clear or are kept as the interface says

The project's own checks are make targets, and all but the model check also run after sign-off in
``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it holds
   * - ``make xcheck``
     - no control output is unknown after both resets, in four-state simulation of the RTL (and of the
       synthesized netlist with ``make xcheck-netlist``)
   * - ``make scan-sim``
     - a pattern shifts through every chain of the stitched netlist at its expected length
   * - ``make check-vt``
     - SLVT cells are at most 28% of the standard cells
   * - ``make check-clock``
     - clock insertion delay and skew, port registers within 30 ps of their mean arrival, and every SRAM's
       clock 40 +- 10 ps ahead of its tile's registers
   * - ``make check-layout``
     - the floorplan (outline, utilization, keep-out, macro columns, strips) at the floorplan and placement
       stages, and the placed design against the bus plan
   * - ``make model``
     - both protocol models at every depth, with ``make model-mutants`` for the seeded faults and
       ``make model-stall`` for the stall rate

Releases
--------

Release 1.0 is the design as built from this repository's RTL, bench and flow. Release 1.1 is ECO 1 on the 1.0
layout, and changes one connection: the first stage of the core's copy of the ring reset (``u_ring_reset_core``)
takes the ring node's synchronized reset instead of the ``ring_rst_n`` pin. Its RTL and bench changes are a patch
in ``eco/``, which make applies to a copy, so the 1.0 sources and flow still rebuild the 1.0 database exactly.

The ECO is a metal-only change. The QN-only flip-flops leave many signals in both polarities, and the 1.0 netlist
already has an inverter on the ring node's reset, whose output is the synchronizer input in the polarity it needs.
The ECO moves the first stage's D pin from the input buffer of ``ring_rst_n`` to that inverter's output, and
reroutes the two nets whose pins changed. No cell is added, moved or removed, and pins, pin order, outline and
clock tree stay as they are. The 1.0 route of the pin net reaches the synchronizer on M4 and M5, so both nets are
kept to M2 to M5, and M1 and M6 to M9 with their vias stay unchanged. The ECO has its own sign-off configuration
(pbuf_eco1) with the block's limits and a frozen table on the 1.0 final layout.

The change moves the chip's reset contract. The core's copy of the ring reset now lags the pin by 2 to 3 ring
cycles, so the two resets clear the packet-open bits only if ``rst_n`` is low for 3 core cycles within the time from
15 ns after ``ring_rst_n`` falls to 10 ns after it rises, and ``ring_clk`` must run meanwhile. A simultaneous
release needs both held for at least 17.7 ns, and a core reset meant to act alone must begin at least 20 ns after a
ring reset ends (Chuzhou-PBUF interface, Both resets together). ``ring_rst_n`` must still be free of glitches,
because a glitch that one ring edge samples is a ring reset. What 1.1 removes is only the case in which the core
and the ring node disagree.

Release 1.2, the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (level ``pbuf_1g25``) is a speed grade of release 1.1 with ``clk`` at 1.25 GHz (0.8 ns), and a drop-in
for it. The outline (365.0 x 182.8 um), the pins and their order, the monitor keep-out and the supply straps on M8
and M9 stay as they are, and signals stay on M1 to M7. The function is that of release 1.1, with the same cycle
behaviour: a handle latency of 2, a read latency of 6, the bank-choice loop in one cycle and ``DEFER_DEPTH`` 3.

The grade has no RTL or bench of its own. It builds from release 1.1's patched copy of the RTL and bench, and a change
that a path report calls for would be one more patch applied to a copy, as ECO 1's is. What the grade adds stands
apart from the base flow:

* its constraints by mode in ``flow/constraints/1g25/``, in which ``pbuf_func.sdc`` clocks ``clk`` at 800 ps and
  both modes bound the crossings and resets to one core period of 800 ps in place of 888 (scan shift keeps its
  10 ns clocks);
* its layout settings in ``flow/settings_1g25.tcl``, which the flow's settings read after their own when the grade
  is built;
* its build folders under ``build/1g25/`` and its views in ``views/1g25/``;
* its sign-off configuration, ``signoff/pbuf_1g25.toml``, with the grade's locked limits.

Otherwise its flow is release 1.0's, with steps that only the grade's settings turn on:

* repair may take SLVT cells, within a budget of 25% of the logic cells that ``flow/vt.tcl`` keeps after each
  repair;
* the floorplan takes each signal pin from release 1.0's committed abstract (``views/pbuf.lef``), since the pin
  placer would spread the egress pins by the grade's own netlist, and rebuilds the ring reset's test-mode bypass gate
  without its redundant consensus term (run g25_reset_gate);
* the clock tree stage hangs the input port registers on clock buffers of their own ahead of the mean (see `Input
  port hold`_);
* the routed ECO stage repairs to 10 ps of setup margin;
* the timing models are written from the hand-off SPEF.

One fix reached the shared flow: the second stitch of the scan chains returns any functional load that repair hung
on a chain's output buffer (run g25_scan_restitch). Releases 1.0 and 1.1 have no such load, and both still rebuild
from this checkout to their GDS hashes (``9e632067...`` and ``7f7faa33...``), which proves that neither changed.

The port budgets keep their values in ps (Chuzhou-PBUF integration notes, Port budgets), because the chip's wires to
the ports get no faster, so the outputs keep 88 ps less of the cycle. Uncertainty stays at 27 ps for setup and 8 ps
for hold, ``ring_clk`` at 5 ns and scan shift at 10 ns. SLVT cells may make up to 28% of the cells (see `SLVT
budget`_), and static IR drop stays within 3%, with each SRAM counted at 2.23 mW for one access per cycle at 1.25 GHz
(3.5 mA, 57 mA for the 16). The release 1.1 bench runs unchanged. Its throughput in Gb/s counts a 0.888 ns cycle, so
the grade's figure is the bench's scaled by 0.888/0.8, and the 576.58 Gb/s each way of release 1.1 stands for
640.0 Gb/s.

Release 1.3, the grade laid out for power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (level ``pbuf_1g25_lp``) is release 1.2 laid out again for power and area, and a drop-in for it. It keeps
release 1.2's function and cycle behaviour, clocks, constraints, pins, outline, keep-out and supply straps, so that the
chip takes it in place of 1.2 with new views and nothing else changed. It is judged by the release 1.1 bench and by
the grade's limits, with two goals of its own: at most 135.5 mW at the workload (SS), which is 8.2% less
standard-cell power than release 1.2's at the same SRAM share, and at most 3,210 hold buffers, release 1.1's count.

Where release 1.2's power goes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off put release 1.2 at 139.3 mW (run signoff_rel6). Its per-cell report, split by what each cell does, gives the
first column below, and the project's own estimate (``make power-estimate``, the workload's activity from a
gate-level run of the bench) gives the second on the same layout. Both count each SRAM at its view's own power plus
the 2.23 mW that the limits add for its accesses. The attempts below are compared by the estimate, which reads
0.26% under sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Group (mW)
     - Cells
     - Sign-off
     - Estimate
     - Main part
   * - SRAMs
     - 16
     - 92.5
     - 92.2
     - fixed by the workload
   * - registers
     - 15,945
     - 19.5
     - 19.7
     - clock pins, about 1 uW a flop; the 1,108 SDFHx4 ingress station and launch flops take 5.1
   * - combinational logic
     - 36,625
     - 20.8
     - 20.4
     - wires of the full-rate data paths; 5,645 repair buffers take 6.1
   * - clock tree and its 64 clock gates
     - 999
     - 5.4
     - 5.5
     - 299 BUFx12f, 267 of them leaves, take 3.6
   * - hold buffers
     - 4,606
     - 1.2
     - 1.2
     - RVT BUFx2 and BUFx4 in chains
   * - total
     -
     - 139.3
     - 139.0
     -

Leakage is inside these groups, 0.8 mW of it in the standard cells. The standard cells take 46.8 mW, so the goal
leaves them 43.0 mW. Release 1.2 spends power as release 1.1 does, scaled by the clock: its registers, logic and
clock tree are each within 5% of 1.1's figures times 0.888/0.8. What it adds are hold buffers (4,606 against 3,210)
and repair buffers (5,645 against 4,582).

The data path registers (ingress, arrival, egress) load a new word in nearly every cycle of the workload, so gating
them saves nothing. Two register groups are clocked without loading:

* the tiles' lane output registers (``own_data``, 2,048 flops, 3.6 mW), which load every cycle and hold a non-zero
  word in about one cycle of four, since one tile at a time drives each lane;
* about 1,000 control flops, among them the allocator's row FIFOs and the banks' read rows and lane selects, with
  under 0.7 mW in all.

Of release 1.2's hold buffers (``make hold-buffers-report``), 2,560 sit on input port paths, 83 at SRAM inputs, 71
on scan paths and 1,892 between registers; release 1.1 has 2,113, 27, 62 and 1,008. 2,180 came in at the routing
stage, on 430 endpoints. The tree of ``clk`` (``make clock-tree-report``) has 925 buffers on 8 levels and 38.6 mm of
wire, and its register arrivals at SS span 307.9 to 403.7 ps around a mean of 343.2 ps (95.8 ps, 70.7 ps for the
central 98%), where release 1.1's span 62.1 ps. The record of all this is run lp_baseline.

Levers
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Lever
     - Change
     - Estimate, and what the runs gave
   * - lane register gate
     - each lane's ``own_data`` register loads only while a select of one of the tile's banks names the lane, in the
       cycle after, which clears it, and in reset (one clock gate a lane, 16 in all)
     - the gate opens in 43.5% of cycles, so 2,048 x 0.78 uW x 0.565 = 0.9 mW at the flops, plus their leaves; run
       lp_a1: 1.28 mW at the registers and 0.5 mW in the tree
   * - hold with delay cells
     - hold repair uses only the kit's HB delay cells (HB1xp67 to HB4xp67, LVT and RVT), with the plain buffers
       barred while it runs, and pads only the ends that miss the margin
     - lp_a1: 3,036 cells and 0.75 mW less; with the missing ends only (lp_a3), 1,035 cells
   * - ingress station flops
     - the 1,108 ingress station and launch flops are SDFHx2, not SDFHx4
     - 1.42 mW by a session on lp_a1's layout with the flops swapped; lp_a2: 1.56 mW at the registers, 0.69 mW back
       in repeaters and larger gates
   * - power recovery on global routes
     - repair gives setup slack above 20 ps back as smaller and slower cells before detailed routing
     - part of every attempt, not measured alone
   * - bounded clock tree
     - the tree is held to 40 ps of skew, with leaf clusters of up to 32 sinks within 60 um
     - unbounded, the builder put 36.6 ps and 862 buffers on one placement (lp_a3) and 115.4 ps and 1,079 buffers
       on another (lp_a4), 1.7 mW apart; bounded, 956 buffers and 0.4 mW less in the tree on lp_a5's placement
   * - power-priced placement and repair
     - placement and every repair price the power of the workload's port activity over 2,000 cycles
     - 134.41 to 134.50 mW in runs lp_p1 to lp_p3, against 135.07 to 135.66 mW in lp_a4 to lp_a6

Two other levers were weighed and left out. A sub-tree of their own for the input port registers would take their
hold paths further down, but with delay cells these need about 600 to 1,000 cells, and the clock tree stage's groups
already give them their lead. Clock gates inferred by synthesis on the 651 registers with a load enable would save
about 0.4 mW, for a change of the synthesis script and of the equivalence check's set-up. The SRAM clock leads stay
designed at the clock tree stage, and the routed ECO keeps its mend. In run lp_a1 all 16 came out of routing inside
the window and the ECO moved none. In run lp_p4, the release, tile 1 bank 1 came out at 49.5 ps, inside the window
but past the ECO's margin of 9 ps, and the ECO hung its buffer on another tree net (37.8 ps).

A lane register that holds is already zero, which is what it would load, so the gate changes no value. The enable
takes all four copies of each bank's select, as the lane mux does: the copies are separate flops and can differ
after power-up or scan shift, and a first draft that read one copy kept a stale word after a reset of one edge
(review finding V1). A register of its own (``own_loaded``) records the same OR for the cycle after. The assertion
``held_zero`` holds a lane whose gate is shut at zero, and ``make check-tile-gate`` runs release 1.3's tile beside
release 1.2's with random traffic and resets of every length from deposited state, and sees the first draft fail.

The reset synchronizers' test-mode bypass is an instantiated kit AOI22 for each output, with one inverter for
``test_mode``, in ``pbuf_reset_sync``. Release 1.2 got the same gate from a layout step that rebuilt what synthesis
made (run g25_reset_gate). Instantiated, the cell is kept through synthesis as the clock gates are, so the raw reset
reaches the bypass only through the leg that ``test_mode`` opens, and release 1.3's floorplan edits no gate.
``test_mode`` must be static, as for release 1.2's gate. The cells' simulation models are in ``grade/models/``.

The 16 ``own_loaded`` flops and 16 clock gates join the scan chains and the clock tree: the block has 15,962
registers, its chains are longer, and the chip's test patterns must be generated again. The ingress stations keep
their places and the bus plan's budgets (``make 1g25-lp-check-layout``).

Results
^^^^^^^

The released flow is that of run lp_p4, signed off in run signoff_rel7. By sign-off's power check, release 1.3
takes 134.97 mW at the workload against release 1.2's 139.34 mW, of which the standard cells take 42.47 mW against
46.82. By the project's estimate on the final layouts, against release 1.2 on the same estimate (runs lp_baseline
and lp_p4):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - power at the workload, SS (mW)
     - 138.98
     - 134.42
     - -4.56
   * - SRAMs, with the limits' 2.23 mW each
     - 92.21
     - 92.20
     - 0
   * - registers
     - 19.71
     - 16.93
     - -2.78
   * - combinational logic, hold buffers apart
     - 20.38
     - 20.45
     - +0.07
   * - clock tree and clock gates
     - 5.48
     - 4.67
     - -0.81
   * - hold buffers
     - 1.21
     - 0.17
     - -1.04
   * - leakage, inside the above
     - 2.87
     - 2.89
     - +0.02
   * - hold buffers (cells)
     - 4,606
     - 1,112
     - -3,494
   * - placed standard cells
     - 58,175
     - 55,469
     - -2,706
   * - their area (um2)
     - 9,863.7
     - 9,528.1
     - -3.4%
   * - clock tree buffers, levels, wire
     - 925, 8, 38.6 mm
     - 996, 9, 38.2 mm
     -
   * - register insertion at SS, mean and span (ps)
     - 343.2, 95.8
     - 349.8, 66.1
     -
   * - SLVT share
     - 6.9%
     - 9.4%
     -

By sign-off the standard cells take 42.47 mW, 0.53 mW under the goal's 43.0 mW and 9.3% under release 1.2's. The
SRAM leads at SS are 36.3 to 47.0 ps. At FF the SS window scaled by the tree's FF/SS insertion ratio (210.2 / 349.8)
is 24.0 +- 6.0 ps. Tile 1 bank 1 leads by 16.0 ps there, the SRAM whose buffer the ECO moved, as tile 1 bank 0 did
in release 1.2 at 15.8 ps. Sign-off's hold check at FF covers every SRAM input, so the FF window is reported and not
held. The SLVT share rose with power-priced repair (4.7% to 9.4% in runs lp_p1 to lp_p3), within the limit of 28%.

Release 1.4, the square derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (level ``pbuf_sq``) is a derivative for a chip that tiles its slices in a square array. It takes release
1.3's RTL, with the lane clock gates and the kit-cell reset bypasses, and runs it at the base grade's clock
(0.888 ns) in a square outline of release 1.0's area. The chip takes a new footprint, new pin positions and new
views, and keeps every pin name, direction and layer, the clocks, the modes and the port budgets. The limits are
release 1.0's (``signoff/pbuf_sq.limits.toml``), with two goals of the level's own: at most 125.1 mW at the workload
(SS), release 1.1's figure at the same clock, and at most 3,210 hold buffers.

Like the grades, the level stands apart from the base flow: its patch ``grade/pbuf_sq.patch`` on a copy of release
1.3's sources, its constraints in ``flow/constraints/sq/`` (release 1.0's, with the same uncertainties and
budgets), its layout settings ``flow/settings_sq.tcl``, which read release 1.3's first, its own floorplan and
placement scripts (``flow/floorplan_sq.tcl``, ``flow/place_sq.tcl``), its build folders under ``build/sq/`` and its
views in ``views/sq/``. The flow otherwise is release 1.3's, except that repair keeps to LVT cells as releases 1.0
and 1.1 did at this clock.

The patch removes one register. Release 1.3's core reset synchronizer had a late register and its AOI22 bypass
whose output only the RTL's assertions read. ``pbuf_reset_sync`` now builds its late output only where
``LATE_OUTPUT`` is set, which the ring's synchronizer keeps, since the ring node runs on it. The handle latency and
occupancy assertions read the units' late reset as ``reset_synced`` one edge back, or in test mode the early reset
from the pin, which is what each unit's own late register gives them. The release 1.1 bench passes all twelve runs
on the patched sources (``make sq-sim``).

Outline
^^^^^^^

The die keeps release 1.0's area, 364.986 x 182.790 = 66,716 um\ :sup:`2` as built, as a square of 258.3 um. On the
site and row grid inside the 2.16 um margin that gives a die of 258.282 x 258.120 um (66,668 um\ :sup:`2`, square
within one row of 0.27 um) around a core of 253.962 x 253.800 um. Synthesis at 0.888 ns gives 7,330 um\ :sup:`2` of
cells, so the core starts at (7,330 + 22,472) / 64,456 = 46.2%.

The keep-out follows the specification's rule on the new outline: a square of a tenth of the die, 81.7 um a side,
centred at x = W/3 = 86.1 um and y = H/2 = 129.1 um. Snapped outward to the grid it spans x = 45.252 to 126.954 um
and y = 88.020 to 170.100 um, with the same blockages as before (no cells, and no routing on M1 to M5).

Floorplan
^^^^^^^^^

Release 1.0's stack does not fit. West of the keep-out only 43.1 um remain, where the ingress strip and tile 0
(22 + 55.4 um) would need 77.4. Three upright macros (3 x 84 um) do not fit in the core's 253.8 um height with a
channel, and the SRAMs stay upright (R0, MY, MX or R180): turned, all of a macro's pins would sit on one M4 track
along an 84 um edge, 0.288 um apart, and its supply rails along the M5 straps. The macros block M1 to M4, and in
this kit M4 and M6 run east and west, M5 and M7 north and south, so over the keep-out and over the macros M6 is the
only east-west layer.

The floorplan is two rows of eight SRAMs, flush with the south and north core edges, with a middle band of 85.8 um
between them (y = 86.160 to 171.936 um) that holds the keep-out. Each row holds two tiles, one flush with the west
core edge and one with the east core edge. A tile is four SRAMs whose pin edges face two channels, west to east MY,
channel, R0, MY, channel, R0, and each channel holds the logic of the two banks that face it. The middle band holds
the ingress unit and its launch registers west of the keep-out, and the allocator, handle unit, read request unit,
status, egress unit and stations east of it. The gap between a row's two tiles holds the queue manager's pins and
registers in the north row and the ring, clocks, resets and scan in the south row.

A channel's width comes from its tile's cell area, counted with the scan flops that the scan stage makes of the
flops, at the placement density of 0.56 over the macro height, plus a 2 um row halo on each side:

.. math::

   w = \frac{A_{tile} / 2}{84 \cdot 0.56} + 2 \cdot 2

rounded up to whole sites. Tile 0 has 1,563 um\ :sup:`2` and tiles 1 to 3 have 1,608 to 1,610 um\ :sup:`2` (tile 0
has no lane merge), so the channels are 20.628 and 21.114 um and the tiles 108.1 and 109.1 um wide. Tile 0 stands in
the north row, so the north gap is 36.7 um and the south gap 35.7 um. A channel's rows are 16.6 to 17.1 um long,
above the 14 um minimum, and half a tile fills them to 56.1%. Two channels stand over and under the keep-out (one of
each west tile, between x = 73 and 95 um), boxed in by macros, the keep-out and the die edge, so their size counts
their own banks' logic alone; the other six open onto the middle band. The floorplan stage prints each channel's row
area and fill and fails on a channel without rows.

The lane chain runs from tile 0 to tile 3, each tile ORing its lane registers onto those of the tile before, and
tile 3 feeds the egress stations at the east edge. The tiles follow the chain round the keep-out. We laid out two
candidates to global route, which differ in the order of the tiles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed design, global route, SS
     - A: tile 0 south-west, 1 north-west, 2 north-east, 3 south-east
     - B: tile 0 north-west, 1 south-west, 2 south-east, 3 north-east
   * - worst setup slack, and its class
     - +69.5 ps, SRAM input
     - +72.7 ps, bank-choice loop
   * - global route overflow, tightest area
     - none, 119%
     - none, 119%
   * - wire length
     - 1,043,525 um
     - 1,041,923 um
   * - nets over the keep-out on M6
     - 447
     - 455
   * - nets over the busiest macro on M6, south and north row
     - 513, 528
     - 527, 535
   * - bus plan
     - 4 request wires over their repeater allowance (4 repeaters on 28 to 33 um)
     - met

The two candidates are mirror images of each other about the middle of the band, and the figures differ little. The
worst paths have 70 ps of slack in both, every class above 69 ps, with scan flops, clock gates, the constraints'
derates and 27 ps of setup uncertainty in. A was also taken through routing, where sign-off's slack check read +36.4
ps of setup and +2.9 ps of hold (run sq_candidate_a). We chose B because it met the bus plan where A did not: in A
the request fan-out tree put four repeaters on four short paths to the east tiles. B also has the better worst slack
and the shorter wire, and A the slightly lighter crossings, all within what a second placement of either would
change.

Pins
^^^^

Every pin keeps release 1.0's name, direction and layer (ingress and egress on M4, the rest on M5, supplies on M8
and M9). The rows are flush with the west and east edges, so the ingress and egress port registers can stand next
to their pins only in the middle band, and the pins are placed there.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 38

   * - Interface
     - Edge
     - Span
     - Order
   * - ingress, 4 x 131 pins
     - west
     - a quarter each of y = 88.2 to 169.9 um (the pins stand at 96.1 to 162.1 um)
     - port 0 at the top; within a port ``ing_valid``, ``ing_last``, ``ing_ready``, then ``ing_data`` from bit 0,
       top down
   * - egress, 4 x 129 pins
     - east
     - the same quarters (96.3 to 161.9 um)
     - lane 0 at the top; within a lane ``egr_valid``, then ``egr_data`` from bit 0, top down
   * - queue manager, 380 pins
     - north
     - 36.5 um about the middle of the north gap
     - bus by bus from the west: free valid, ready and rows, read valid, banks and rows, handle valid, last, bank,
       row, packet, cell and output port, each from bit 0 westmost
   * - ring, resets, clocks, scan, 136 pins
     - south
     - about the middle of the south gap, ``clk`` at its middle
     - west of ``clk``: ring input, ``ring_clk``, ``ring_rst_n``, ``rst_n``; east of it: ``test_mode``,
       ``scan_en``, scan inputs and outputs, ring output; each bus from bit 0 westmost

Each pin takes two tracks of its layer (0.096 um). The 380 north pins span 36.5 um, just inside the 36.7 um north
gap; a larger bus could run on over the north macros, where M5 is free. ``make sq-check-pin-plan`` checks the plan
on the hand-off abstract, and fails on a copy with one pin on the wrong edge.

Buses
^^^^^

The bus plan is written again for this floorplan in Chuzhou-PBUF square derivative bus plan
(``doc/bus_plan_sq.rst``). The read latency of six cycles, the handle latency of two and the one station each way
stay, so every hop must close in one cycle at SS. The east tiles' ingress groups and about 170 control wires cross
the keep-out on M6, about 450 nets of its 1,282 tracks.

The egress lanes are not merged tile by tile along the tiles, as in the 2:1 block. The lane output registers and
merge gates of all four tiles stand in the east band just east of the keep-out, the point nearest the four tiles'
SRAMs, and each tile's read words (the four banks' read data and lane selects) travel there in the read stage, from
the SRAM's output through the lane mux into the lane register. Placement found this arrangement unasked in both
candidates, and the read stage then closes at SS with over 120 ps to spare. The other arrangement, lane registers in
their tiles' channels, would put the whole chain round the keep-out (about 420 um from tile 0 to the stations) in
one cycle. The read words of the west tiles cross the keep-out or the macro rows on M6, which the track budgets
count.

Clocks of the square derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree of ``clk`` is built as in release 1.3, with the builder's skew limit of 40 ps. On the final layout the
registers' arrivals at SS span 43.6 ps (``make clock-tree-report``; release 1.3: 66.1 ps), and with the SRAMs' early
clocks all sinks span 61 ps. The input port registers are hung
ahead of the mean, within sign-off's 30 ps window. Each SRAM's clock pin hangs on its own buffer, fed from the
tile's branch, and its lead over the tile's registers is held in two windows: 40 +- 10 ps at SS, as in every
release, and 24 +- 6 ps at FF.

The FF window comes from the SRAM's input hold. At FF an SRAM input must see its data 58 ps after the SRAM's clock
(50 ps of hold in its view and 8 ps of hold uncertainty). A tile register launches L ps after the SRAM's clock, so
an input whose path from the register's clock pin takes d ps has a hold slack of L + d - 58 ps, and needs a delay
cell once L falls below 58 - d. The kit's scan flops alone take 28.8 ps from clock to output at FF, and the paths
into the SRAM pass the write mux or the address select as well. On the released layout no SRAM input needs a hold
cell: with leads of 19.8 to 28.5 ps at FF, the worst SRAM input of each SRAM keeps 14.8 to 29.9 ps of hold slack, so
the first of them would need a cell only below a lead of 8.9 ps (tile 1 bank 1). The lower edge of 18 ps keeps
about 9 ps above that, more than the 6 ps by which extraction has moved a lead from the clock tree stage's estimate
in earlier releases, so the SRAMs' 2,208 inputs take none of the 3,210 hold cells that the cap allows, and the cap is
left to the input ports (657 cells on the released layout). The upper edge of 30 ps is the SS window's 50 ps at the
tree's FF/SS insertion ratio of about 0.6: an SRAM branch that leads by more at FF will lead by more than 50 ps at
SS, where its inputs' setup pays for it.

A lead at FF does not follow from the one at SS: the SRAM's own buffer and wire scale differently from the tree's
leaves, and release 1.3's tile 1 bank 1 led by 16.0 ps at FF while inside its SS window. So the clock tree stage
measures both leads on placement estimates and moves any SRAM buffer outside either window to the tree net and size
that come nearest both centres, judged by the worse of the two misses, each in its own window. The routed ECO does
the same on its extraction, and ``make check-clock`` fails for this level on a lead outside either window. A copy of
the final layout whose first SRAM is clocked through a delay cell makes it fail (``make sq-check-clock-must-fail``).

Verification
^^^^^^^^^^^^

The release 1.1 bench judges the function, all twelve runs at 0.888 ns. The lane gate is proved equal to release
1.2's ungated tile by ``make sq-check-tile-gate-proof``, by induction in two steps: on the gated tile alone, a lane
whose gate is shut holds zero, and under that property the two tiles keep their shared registers, lane outputs,
occupancy and SRAM inputs equal in every cycle. The SRAMs are cut, their read data a free input shared by both
tiles, and ``test_mode`` and ``scan_en`` are free. The tiles' equality is proved for each of the four groups in
make (``make sq-check-tile-gate-proof-all``, about 195 s a group), and CI proves group 0 alone, since the group only
changes a constant that both tiles compare in the same way. The first draft of the gate (Chuzhou-PBUF design review, finding V1) fails both steps. The
layout checks are the floorplan check at each stage (``make sq-check-floorplan``), the pin plan, the bus plan on the
placed design, the clock check and the project's checks of every release, each with an input that must fail.

Release 1.5, the half-width memory derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 (level ``pbuf_m64``) is a derivative for a chip whose memory supply offers the bank memory only as
64-bit-wide instances. Each bank is built from two ``fakeram_256x64`` halves (16.72 x 42 um, 139 signal pins on one
long edge on M4, the same timing view as the full-width macro): half 0 holds bits 0 to 63 and half 1 bits 64 to 127,
and both take the same address, chip enable and write enable on the same edge. The block keeps release 1.1's
outline, pins, pin order, pin layers, keep-out and supply straps, so the chip swaps the views and changes nothing in
its floorplan, clocks or budgets. It is not a drop-in at power: the half's timing and power views equal the
full-width macro's apart from its name and area (1.345 pJ a clock edge, 0.129 mW of leakage), so 32 halves take twice
the SRAM power of 16 macros, and with the limits' 2 mW a half on top the slice comes to about
32 x 5.16 + 41.66 = 207 mW at the workload against release 1.1's 125.1 mW. The limits
(``signoff/pbuf_m64.limits.toml``) are
release 1.0's, with each half taken at 2 mW for the IR check, since each is a bank macro accessed on every access to
its bank. The level's own goals are release 1.1's: at most 41.66 mW in the standard cells at the workload (SS) and
at most 3,210 hold buffers.

The level takes release 1.4's sources (release 1.3's lane gates and kit-cell reset bypasses, without the dead core
reset register) with a patch of its own, ``grade/pbuf_m64.patch``, that builds ``pbuf_sram`` from the two halves
``half_0`` and ``half_1``; its constraints in ``flow/constraints/m64/`` are release 1.0's at 0.888 ns, with the
macro derates naming the half; its settings ``flow/settings_m64.tcl`` read release 1.4's levers (release 1.3's for
power and hold, LVT only, the SRAM leads held at SS and FF); its build folders are under ``build/m64/`` and its views
in ``views/m64/``. The floorplan, placement and layout checks are release 1.1's scripts, generalized to the halves.

Floorplan
^^^^^^^^^

Release 1.1's floorplan stands: the die is 364.986 x 182.790 um around a core of 360.666 x 178.470 um, the keep-out
spans x = 80.784 to 162.540 um and y = 50.490 to 132.300 um, the ingress strip is 22 um, the four tiles stand at
x = 24.14, 163.73, 219.17 and 274.61 um, each two macro columns of 16.72 um about a 22 um channel, and the egress
strip is 32.8 um. The pins are taken from release 1.1's abstract, and the M8 and M9 straps keep the chip grid's
21.6 um pitch from the die origin.

A column holds four halves and three gaps of 0.48 um, 4 x 42 + 3 x 0.48 = 169.44 um, stacked from the south core
edge. Halves never abut: a half's lowest pin (``rd_out[0]``) lies 0.048 um above its edge and its lowest supply bar
(VSS, 0 to 0.096 um) on it, so abutted the pin and the bars of two halves would stand 0.048 um apart, under the
0.072 um M4 spacing. They stand 0.48 um apart, as release 1.1's stacked macros do.
The halves stand at y = 2.160, 44.640, 87.120 and 129.600 um, all on the 0.048 um M4 pitch so that every pin is on
track; the gaps (44.160 to 44.640, 86.640 to 87.120 and 129.120 to 129.600 um) lie inside the 2 um row halo and keep
no rows. Above each column 9.03 um remain (171.60 to 180.63 um), of which the halo leaves 7.02 um, 26 rows that run
on across the tile and the strips. A channel keeps its whole height of rows, 18 um long between the halos. Rows under
14 um get no tap and are removed, as in release 1.1 (the 1.2 um strips between tiles 0 and 1 and the keep-out), and
the floorplan stage reports the rows that each column and channel keeps and fails on a channel without rows or on a
row without a tap.

Two candidates differ in how a bank's two halves stand in the tile, and each is laid out to global route:

- A, stacked: each full-width macro's place takes its bank's two halves, half 0 below half 1, with their pin edges
  facing the same channel. Banks 0 and 1 stand in the west column and 2 and 3 in the east, as in release 1.1, so a
  bank's 128 bits arrive at one side of the channel at two heights, and the bus plan does not change.
- B, split by bits: the tile's west column holds the low halves of its four banks and its east column their high
  halves, bank 0 at the south, every pin edge facing the channel. Bits 0 to 63 of every bank's write and read words
  stay on the west side of the channel and bits 64 to 127 on the east, so the deferral queues and write multiplexers
  can split along it, and each bank's address and enables reach both sides.

Each is judged by the congestion of its global route, the worst paths at SS with scan flops, clock gates, the
constraints' derates and uncertainty in, the wire length and the bus hops, with a record and a picture of each. In A
a bank's two clock pins stand one above the other, 42.48 um apart, and in B across the channel, about 22 um apart,
so a buffer between them drives about 21 um of wire to each pin in A and 11 um in B (see Clocks below for why the
released layout gives each half a buffer of its own).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed design, SS
     - A, stacked
     - B, split by bits
   * - worst setup slack at global route, and its class
     - +49.0 ps, SRAM input
     - +39.4 ps, SRAM input
   * - global route: edges over capacity, tightest area
     - 45, 124%
     - 25, 124%
   * - wire length at global route
     - 1,271,553 um
     - 1,259,288 um
   * - nets over the keep-out on M6 (of 1,278 tracks)
     - 539
     - 522
   * - bus plan (``check-layout``)
     - met
     - request hop missed: 4 wires of 114 um with 5 repeaters, where 4 are allowed
   * - clock tree: skew of the register tree, setup and hold after its repair
     - 45.6 ps, +3.1 ps, +2.5 ps
     - 55.6 ps, +2.0 ps, +2.6 ps
   * - hold buffers at the clock tree stage
     - 862
     - 1,005
   * - SRAM leads at the clock tree stage (SS; FF), placement estimates
     - 31.1 to 40.9 ps; 20.0 to 27.7 ps, all in both windows
     - 31.3 to 46.9 ps; 16.7 to 31.0 ps, three banks outside the FF window
   * - lead between a bank's two halves, with one buffer a bank as the candidates were laid out
     - within 0.2 ps
     - within 0.4 ps

We chose A. It met the bus plan where B did not: in B the request station's word reached tiles 2 and 3 through gates
that placement set above tile 2's channel, five repeaters deep. A also had 10 ps more slack at global route, a tree
with 10 ps less skew, 143 fewer hold buffers and every SRAM lead inside both windows at the clock tree stage. B has
1% less wire and less congestion, with the same tightest area. The records are runs m64_candidate_a and
m64_candidate_b.

Grid
^^^^

The core grid is release 1.1's. Each half's supply pins are M4 bars across it, every 0.768 um, and the macro grid
draws its own M5 straps over each half (2.7 um pitch), joined to the bars by V4 and to the core's M6 straps above,
so every half reaches the grid as a full-width macro did: the macro straps at 2.0 + 2.7k um cross all 55 VDD and
55 VSS bars of a half, clear of its pins, and nothing lands in the gaps. The IR check takes each half at its view's
own power (about 3.2 mW at the workload) plus the limits' 2 mW, about 20.8 mW a column of four halves against
10.4 mW for two full-width macros. The grid is linear, so with the logic's current unchanged the drop can at most
double if release 1.1's worst node owes it all to the SRAMs: 2 x 1.49% = 2.98%, at the limit. Release 1.1's worst
node is not split by source, so the level has no derived margin; sign-off's IR figure by rail on the layout decides
it, and the lever held in reserve is a denser macro strap (1.35 um pitch over the halves). The IR figures by rail are
reported beside releases 1.1 and 1.4.

Buses
^^^^^

Release 1.1's bus plan (``doc/bus_plan.rst``) stands: buses, stations, layers, repeater budgets and track budgets.
In the chosen candidate A no bank's read or write word leaves its column: bank 0 keeps the south half of the west
column, bank 1 its north half, banks 2 and 3 the east column, so nothing in the plan changes. The bus plan's north
strip above the columns shrinks from 170.6 to 180.6 um to 171.6 to 180.6 um (188 M4 tracks against 208); the
request station and its gates stand there as before. In candidate B banks would have moved by up to 85 um within
their tile (bank 1 from the north half of the west column to its second place, bank 2 from the south of the east
column to its third), and about a dozen nets of each bank (address, enables, clock, the write-mux and drain selects)
would have crossed the channel. The placed design is held to the plan by ``make m64-check-layout``, with its
must-fail run.

Clocks of the half-width derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree of ``clk`` is built as in release 1.4. The 32 SRAM clock pins hang off the register tree by bank: each
half has its own buffer at its clock pin, and both buffers of a bank hang on the same net of the tree, chosen at the
clock tree stage for the worse of the two halves among the tree nets within 60 um, so both halves of a bank sit on
the same branch. Every pin's lead over its tile's registers is held in release 1.4's windows, 40 +- 10 ps at SS and
24 +- 6 ps at FF. The clock tree stage designs them in on placement estimates, mending every lead within 2 ps of
either window's edge by moving a bank's two buffers together to another tree net, each half at its own buffer size.
The routed ECO then mends on its own extraction, but only by the size of each half's own buffer (BUFx2 to BUFx12f),
whose delay it measures on the routed wires, and keeps each bank on its tree net. ``make check-clock`` fails
for this level on any of the 32 pins outside either window and on a bank whose halves' buffers hang on different
nets, with a must-fail copy whose first SRAM buffer is a delay cell.

The first layout of candidate A drove both halves of a bank from one buffer placed halfway between their clock pins,
42.48 um apart. At the clock tree stage, on placement estimates, the two halves' leads differed by 0.2 ps at most,
but the router took the wire to one of them along the column's edge through the pin-access vias of its data pins,
with a dozen jogs and vias: on the extracted wires the halves of four banks differed by 4.4 to 6.8 ps, and two halves
fell out of the SS window (24.3 and 29.5 ps) where the routed ECO could not move the shared buffer to mend one half
without the other (run m64_shared_clock). A buffer at each pin drives a wire of a micron or two, so the halves'
leads follow their own buffer, and a wire after the buffer that does not scale with the corner as the tree does no
longer pulls the SS and FF leads apart. Three more layouts showed what else the leads need (runs m64_half_buffers,
m64_lead_memory and m64_size_only): the routed ECO's estimate of another tree net's arrival missed by up to 38 ps
where the new wire came out long, so that banks swung between nets, and a buffer hung 100 um along a new wire took
up to 96 ps behind its slow edge, where no size gave a lead inside the window. Hence the 60 um reach at the clock
tree stage and the ECO's mend by size alone. The released layout holds all 32 leads at 32.2 to 48.2 ps at SS and
19.1 to 29.7 ps at FF.

Each bank's address and enables now drive two SRAM inputs, so a bank has 148 SRAM inputs against 138, 2,368 in all
against 2,208, and every one of them needs 58 ps of hold at FF (50 ps in the view and 8 ps of uncertainty).
Release 1.4 needed no
hold cell at an SRAM input, but in this floorplan release 1.1 needed 27 (its leads were held at SS only). With the
leads inside the FF window as well, the SRAM inputs should need few, and the count at SRAM inputs is reported by
``make check-hold-buffers``.

Hold and the flow's last report
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4's flow read -0.06 ps of hold at FF on ``qm_rd_row[31]`` at its last report where sign-off read +2.89 ps,
and its routed ECO +4.69 ps. The kit's extraction rules hold one model, so one SPEF serves every corner in the flow
as in sign-off, and the cause is not the parasitics. The port budgets count from a reference register whose clock
arrival lies nearest the mean, chosen when the constraints are read: the routed ECO reads them again after each
extraction, but the final stage read them before its extraction, so it timed the ports against another register.
The final stage now reads the constraints again on its extracted wires, as sign-off does. The routed ECO pads
hold to a margin of 5 ps on its own extraction at both corners (release 1.3's setting) and goes on, up to its last
round, while an end misses. Both readings on the worst endpoints of each corner are in run m64_hold_readings.

Verification
^^^^^^^^^^^^

The release 1.1 bench judges the function, all twelve runs at 0.888 ns, with the project's own model of the half.
The lane gate is release 1.4's and its proof stands; ``make signoff`` runs it for all four groups. The layout checks
are release 1.1's floorplan and bus plan checks, generalized to the halves and run on the new level (the earlier
levels' verdicts and figures unchanged), the pin check against release 1.1's abstract, the clock check at both
corners and the project's checks of every release, each with an input that must fail.

Release 1.6, functional ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 (level ``pbuf_eco2``) adds the read-only ring register DEFERRALS at 0x13 to release 1.1, as a
functional ECO on release 1.1's signed-off final layout, and places spare cells so that later fixes can be made in
metal alone. DEFERRALS counts the cells that joined a bank's deferral queue, so the chip can see how often reads
hold writes back before the queues fill and STALLS starts to count. Release 1.1's RTL, scripts and database stay as
they are. The change is ``eco/pbuf_eco2.patch``, applied to a copy after ECO 1's patch, and the ECO is a script on
release 1.1's final database (``eco/eco2.tcl``), whose outline, pins, pin order, straps, keep-out and clock tree it
keeps. The limits (``signoff/pbuf_eco2.limits.toml``) are the block's. The level's own goals are at most 42.08 mW
in the standard cells at the workload (release 1.1's 41.66 mW and 1%), at most 100 hold buffers added, none at an
SRAM input, and all 16 SRAM leads in release 1.1's window (40 +- 10 ps at SS).

Function
^^^^^^^^

Each bank already computes ``push``, the write that arrives while the bank serves a read or older deferred writes.
A tile takes at most one cell a cycle, so each tile registers one flag, the OR of its four banks' pushes, and the
four flags run straight to the status unit, 300 um at most and with no station, so the bus plan does not change and
sign-off's slack check judges the wires. The status unit registers their sum (0 to 4) and adds it into a live
counter built like STALLS, three registered low bits and carry segments of at most eight bits, saturating at
2^32 - 1. A cell accepted at core edge a enters its queue at a + 4 (edge E), is in its tile's flag at E, in the sum
at E + 1 and in the live counter from E + 2. The core copies its live values at least eight edges after a snapshot
command, so the snapshot rule of the interface stays exact. The counter, the sum and the flags are cleared by the
core reset, so no push from before a reset is counted after it. SNAPSHOT_CLEAR loads the counter with that edge's
sum, as it does STALLS. The held word grows from 65 to 97 bits, and the ring node copies its top 32 bits into
``snapshot_deferrals``, which a ring reset clears and a READ of 0x13 returns at once. A WRITE to 0x13 gets F.

Synthesis of the changed RTL with release 1.1's settings gives 107 new registers: the four tile flags, the 3-bit
sum, the 32-bit counter with its 4 segment flags and the 32 new held bits in the core (75), and the 32 snapshot
bits in the ring domain. The ring node's 34 response bits that a READ of 0x13 changes (the 32 data bits and two
bits of the response code) are the changed registers. No register is removed or renamed.

Patch
^^^^^

``eco/cones.py`` compares the changed RTL's netlist with release 1.1's own, register by register. A register is
new where its name (without the suffix that synthesis gives an inferred flop) is not in release 1.1, and changed
where its next state differs, which random leaf values find for most and a miter of the two netlists' cones settles
for the rest: it is handed to a satisfiability solver until no leaf values tell any other register apart, so every
register left alone is proved unchanged. A second miter proves every SRAM input and output port unchanged, and a
removed register stops the patch. The fan-in cones of the new and changed registers, down to registers, SRAM
outputs, ports and the reset synchronizers' test-mode bypass gates, are copied into release 1.1's final database
under new names (``eco2_cell_N`` and ``eco2_net_N``), each new register as the block's scan flop of the same drive.
The bypass gates end the cones because a copy of one brings back the consensus term that release 1.0's layout took
out, through which a reset pin reaches logic past its synchronizer. The changed registers take their new cones, and
the gates that drove them before and now drive nothing are swept. The result, with its clock leaves and
scan hops, is written as ``patch.v``, the level's synthesized netlist, and proved equal to the changed RTL. The
estimate of the cells the ECO touches, against which the [frozen] goals are set:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cells
     - Estimate
     - From
   * - added
     - 1,600
     - about 610 cone cells and 107 flops, 620 spare cells, and up to 100 hold buffers and some 250 repair buffers
   * - removed
     - 150
     - 99 gates that drove the changed response bits, and repair's own removals
   * - resized
     - 300
     - repair of the new and changed nets and of the hold ends whose clock changed
   * - moved
     - 200
     - the routed rounds' detailed placement, which makes room for their buffers

A new register starts at the centre of release 1.1's cells of its own unit, so a tile's flag stands in its tile and
the counter beside the status unit, and a cone cell starts at the mean of release 1.1's cells that drive its inputs,
so that the wires it adds to release 1.1's nets stay short. Every cell of release 1.1 is locked while the new cells
go to free sites within 40 x 20 um. None may stand in the keep-out. The nets rerouted are counted from a trial route of the ECO,
since the router also moves neighbouring wires, and the goal is set from that count.

Clock leaves and scan
^^^^^^^^^^^^^^^^^^^^^

A new flop hangs on the ungated leaf net of its own clock's tree whose buffer stands nearest, among those that clock
flops alone: no clock gate feeds it and no SRAM clock buffer hangs on it. Release 1.1 has 241 such leaves of ``clk``
and 7 of ``ring_clk``. A ``clk`` leaf takes at most 3 new flops and a ``ring_clk`` leaf at most 8 (32 ring flops on
7 leaves at a 5 ns period), so no leaf's delay or slew moves much and no tree level is added. A new flop more than
10 um from its leaf's nearest sink moves beside that sink and is legalized at once; where no site is free nearby and
the legalizer puts it farther than 10 um off, it hangs on the nearest leaf to where it stands instead. Legalized all
together, one such flop went 188 um and slowed its leaf's 30 sinks by 17 ps. In the first layout 4
flops on a leaf 40 um from its buffer took its slew to 63.7 ps at TT, over the 60 ps limit. The arrivals of all the tree's other sinks, the 16 SRAM clock
pins among them, are reported before and after the ECO, and the routed rounds measure the SRAM leads on their own
extraction each round and mend a lead that comes within 1 ps of the window's edge by its buffer's size alone.

Release 1.1's 15 core chains hold 1,049 or 1,050 flops and the ring chain 184. A new flop goes into a shortest core
chain (ring flops into chain 15), so the core chains still differ by one flop at most, ahead of the member that costs
its two hops least in hold: the member's clock arriving after the new flop's leaf, and the leaf after the clock of
the member's old predecessor, each add to the hold that a hop must make up. A member right after a synchronizer's
first stage is never the place, so no chain splits a synchronizer. The 75 new core flops and the 40 spare flops bring them to 1,056
or 1,057, and the 32 ring flops bring chain 15 to 216. No new register is on a late reset, and the reset
synchronizers stay off the chains as in release 1.1. The scan shift simulation runs through all 16 chains of the
final netlist, so the chip's test patterns must be generated again for the new lengths.

Spare cells
^^^^^^^^^^^

The base layers change here for the last time before tape-out. Twenty clusters of 29 kit cells and 2 tie cells, 620
cells in all, 1.1% of release 1.1's 55,422 logic cells, stand three up each tile channel (at y = 31.9, 91.4 and
150.9 um), two in the west strip and two in the east strip (at y = 46.8 and 136.0 um), and two each in the north
and south strips over and under the keep-out (at x = 101.2 and 142.1 um), so that no logic cell lies more than
about 60 um from one. A cluster holds 6 INVx1, 5 NAND2x1, 5 NOR2x1, 4 AOI22x1, 4 OAI22x1, 3 XOR2x1 and 2 SDFHx1,
all RVT. Every input goes to one of the cluster's two TIELOx1 cells and every logic output is left open. A spare
flop is a scan flop with D tied low, its scan enable on ``scan_en``, its scan input and output on a chain and its
clock on an ungated leaf, so the block stays fully scanned and a metal fix needs no new base layer. The view
``views/eco2/spares.txt`` lists each spare with its cell and place, and ``make check-spares`` checks the share,
the regions, the reach, the ties, the open outputs and the flops' scan connections, with two inputs that must fail.

Hold and sign-off's parasitics
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The routed rounds repair hold at every end that misses at both corners, which covers every end whose launch or
capture clock changed. On release 1.5 sign-off read 1.7 to 4.3 ps less hold at FF than the flow on the same ends,
and run m64_hold_gap shows that the whole gap is the extraction: the router's own leaves the vias out, and each
timer reads the other's figure on the other's parasitics, to within 0.07 ps at FF and 0.11 ps at SS. The rounds of
release 1.6 therefore extract with sign-off's via resistances and keep a hold margin of 0.2 ps, which covers that
timer difference. A margin of 1 ps padded three SRAM data inputs that sign-off had not seen miss, and at 0.2 ps one
path from tile 2 bank 0's deferral queue to its SRAM's ``wd_in[92]`` still took a hold cell at the SRAM pin, so the
rounds keep the nets into the SRAMs untouched while they repair hold, and a miss there is mended further up its
cone. Every cell of the start that keeps its size is locked around the rounds' detailed placement, and one that a
repair pushed aside goes back to its place first.

The power goal leaves 0.42 mW over release 1.1. The 147 new clock pins come to about 0.15 mW at release 1.1's rate of
about 1 uW each, the 620 spares add leakage alone since their inputs are tied, and some 140 repair and hold buffers
add about 0.15 mW, so the estimate is about 0.3 mW.

Verification
^^^^^^^^^^^^

The patched bench adds its own model of the deferral queues and checks DEFERRALS after snapshots in every run,
exactly at idle and within the edges a snapshot may copy at in mid-traffic, with a read-heavy test (``deferrals``)
that takes SNAPSHOT_CLEAR in mid-traffic, core resets alone, ring resets alone, a read of 0x13 in the first word
after a ring reset, a deferred first cell after a core reset and a write to 0x13. Sign-off's mutants on the new
code, its gate-level runs and the project's four-state netlist run judge the bench and the netlist. A formal proof
shows that the live counter adds its registered sum and saturates at 2^32 - 1, and the equivalence of the layout's
netlist with the RTL carries it to the netlist. The review's rows D1 to D5 are in ``doc/design_review.rst`` with
the test or run that answers each.
