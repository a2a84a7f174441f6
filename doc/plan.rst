Chuzhou-PBUF plan
=================

Chuzhou-PBUF is one of the 16 slices of the shared packet buffer in a 6.4 Tb/s cut-through switch. A slice serves
four 100GbE ports and holds 64 KB of the 1 MB buffer, as 16 single-port SRAM banks of 256 rows of 128 bits. Four
ingress ports write one cell each per cycle, the queue manager gets a handle (bank and row) for every cell, and
four read lanes bring cells back to four egress ports. At 1.125 GHz that is 576 Gb/s each way.

The bank organization and the fields kept with each cell follow the banked shared-memory switch of "Multi-bank
based Switch Architecture with Flexible Scheduled Buffering of Packets" (Sections 2 and 3): a cell is stored in one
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
     - port registers, ``ing_ready`` registers, packet state and counters, port-to-group crossbar, the four group
       launch registers
   * - allocator
     - north strip, above the keep-out
     - group permutation, bank reservations, the 16 free-row FIFOs of two rows, the occupancy model
   * - handle unit
     - north strip
     - handle assembly and the handle output registers
   * - read request unit
     - north strip
     - read input registers, lane-conflict check, request station
   * - bank tile (x4)
     - one per bank group
     - arrival register, bank input registers, per-bank arbitration, deferral queues, pending-write table, four
       SRAM wrappers, lane output registers
   * - egress
     - east strip
     - egress stations and output registers
   * - ring node and status
     - south strip, below the keep-out
     - ring stage, configuration, snapshot registers, core-side counters and the crossings between the clocks

Group g is banks 4g to 4g+3 and lives in tile g. Every cycle a permutation of the four groups over the four ports
gives each port a group of its own, so two ports never write one bank in the same cycle. The permutation is drawn
from an LFSR and kept in a short pipeline of registers. Each cycle's permutation is known two cycles ahead, when
the reservations for that cycle are made, so the crossbar select is never in the allocator's loop.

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
     - grant: reserved bank, head row of its FIFO; crossbar moves the cell
     - north strip and west strip
   * - edge a+1
     - group launch register (valid, bank, row, 128 data bits) and handle fields
     - west strip
   * - edge a+2
     - ingress station; handle output register
     - bus stations; north edge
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
in cycle c+2 the grant takes the reserved bank without looking again. If no cell was accepted, or the port is
dropping (see `Resets`_), the reservation is simply released.

In cycle c bank b is sure for grant cycle c+2 when all three hold:

1. the synchronized BANK_MASK does not mask it;
2. its FIFO has a row to spare: the rows held after edge c, less the row taken by cycle c's grant, less one if the
   reservation for cycle c+1 is for this bank, leave at least one;
3. its deferral queue will have room: Q(c+3) + w(c+4) + w(c+5) < ``DEFER_DEPTH``.

In the third rule Q(e) is the queue occupancy right after SRAM edge e. The model computes Q(c+3) exactly in cycle
c, because every read that reaches an SRAM by edge c+3 is already in a read input register, and every write that
arrives by edge c+3 was granted in cycle c-1 or earlier. w(c+4) is 1 if cycle c's grant went to bank b, and w(c+5)
is 1 if the reservation for cycle c+1 is for bank b, which we count as taken. Reads at edges c+4 and c+5 are not
yet known, so both writes are counted as deferred, and the new write's own slot at edge c+6 is counted as deferred
too. The queue then never holds more than ``DEFER_DEPTH`` entries. A row offered at edge c+1 is not counted either.
The check is conservative by at most two cycles' worth of events, and the stall figure includes that cost.

The mask applies only here. A write that is reserved or granted when its bank becomes masked completes normally.

Bank arbitration and the occupancy model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each SRAM edge a bank does one of three things, in this order of priority: the read scheduled for that edge, the
oldest deferred write, or the write in the arrival register. An arriving write that does not get the SRAM joins
the bank's deferral queue. With Q the occupancy and w the arriving write (0 or 1), the next occupancy is Q + w after
a read, Q - 1 + w after a drain, and 0 when there is neither a read nor a queued write.

The allocator keeps one small counter per bank that replays exactly this rule, from the reads it sees at the read
input registers and the grants it made itself. The counters sit next to the allocator, so the loop from occupancy
to the next reservation closes in one cycle with no wires to the tiles. An assertion in the RTL holds every tile's
real occupancy equal to the model's.

Each bank's writes reach its SRAM in the order they were granted, because a queued write always goes before an
arriving one.

Pending-write table
~~~~~~~~~~~~~~~~~~~

A read can name a cell that is still queued. The pending-write table is indexed by bank and holds one tag (valid,
row) for each deferral entry. During the cycle a read spends in the bank input register, its row is compared with
the bank's tags, and the newest matching entry wins. At the read's SRAM edge the entry's data is copied into a
forward register, so a later drain does not disturb it, and the lane output register takes either the SRAM output
or the copy.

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
     - read input register; lane-conflict check in cycle t
     - north strip
   * - edge t+1
     - request station
     - bus stations
   * - edge t+2
     - bank input register; pending-write lookup in cycle t+2
     - bank tile
   * - edge t+3
     - SRAM read, or copy of the matching queue entry
     - bank tile
   * - edge t+4
     - lane output register
     - bank tile
   * - edge t+5
     - egress station, an OR of the four tiles' lane outputs
     - bus stations
   * - edge t+6
     - egress output register
     - east edge

The latency is six cycles for every read, with no exceptions. A read scheduled for an edge always wins its bank,
which is why the writes, not the reads, do the waiting. When two lanes name one bank, the lowest lane keeps it and
the others are cancelled in cycle t, so a tile never sees two reads of one bank.

Clocks
------

``clk`` runs at 1.125 GHz (0.888 ns) and ``ring_clk`` at 200 MHz, asynchronous to it. In scan shift both run at
100 MHz.

The core clock enters at the middle of the south edge and drives one tree for registers and SRAMs. Each SRAM clock
pin hangs on its tile's branch about 40 ps ahead of the tile's registers. This takes 40 ps from the SRAM input
stage and gives 40 ps to the read stage, both of which can afford it, and it removes most of the 50 ps hold that
every SRAM input needs. Port registers on all four edges are held within 30 ps of the mean clock arrival. The ring
clock has its own small tree in the south strip.

These are the crossings between the two clocks:

* ``rst_n`` and ``ring_rst_n``, each through a two-flop synchronizer in its own domain, and ``ring_rst_n`` also
  into ``clk`` for the packet-open bits;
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
clears the ``ing_ready`` and ``qm_free_ready`` registers, and a copy delayed by one cycle (reset_late) resets
everything else. Ready is then low before any logic behind it is reset, and the last transfer lands in logic that
is still running and is cleared with it one edge later. There is no gate between any register and its pin.

A core reset alone empties the FIFOs, queues and tables, so handles already returned may point at cells that never
reached their SRAM, and rows that the queue manager gave us are gone. Rather than try to save any of that, a core
reset voids every handle and every row. The queue manager sees the same reset, discards every handle and partial
packet, and treats all 4,096 rows as free. The SRAMs are not cleared.

A packet cut by a core reset must not be parsed from its middle, or its next cell would be taken as a header. Each
port keeps a packet-open bit, updated by every accepted cell and not cleared by a core reset alone. During the reset
a port whose bit is set is marked to drop the rest of the packet, up to and including its ``ing_last``. A reset
between packets drops nothing. The packet-open bits are cleared only when both resets are asserted. The exact
timeline is given in Chuzhou-PBUF interface (Resets).

A ring reset alone stops the ring node, returns BANK_MASK to 0 and clears the snapshot registers. The core follows
the mask through its synchronizers while traffic goes on.

In ``test_mode`` each reset synchronizer takes both of its outputs straight from its pin.

Ring node and status
--------------------

A word takes exactly one ring cycle from the ring node's input register to its output register, and a command
addressed to this slice must be answered in the slot it arrived in, since the next slot may already carry another
word. Configuration (BANK_MASK) therefore lives in the ring domain. Status cannot, because a lane conflict lasts
one core cycle and would fall between ring edges about 82% of the time. So the sticky bit and counters live in the
core domain.

A read of a core value cannot be answered within one ring cycle, and a late answer would collide with passing
words. Instead, SNAPSHOT starts a four-phase handshake. The ring node raises a request with a clear flag. The core,
seeing the synchronized request, copies its live values into held registers (and, for SNAPSHOT_CLEAR, clears the
live ones at the same edge) and raises the acknowledge. The ring node, seeing the synchronized acknowledge, copies
the held values into its snapshot registers and drops the request, and the core then drops the acknowledge. Busy
covers the request and the synchronized acknowledge, so a new request never meets an old acknowledge. READs are
answered at once from the snapshot registers.

The held registers load only when the core takes a request, and they carry no reset. During a core reset the
acknowledge can fall with the request but never rise. If the reset cleared it instead, the core could take the
same request again and change the held data while the ring node is copying it. So a snapshot that was already
acknowledged completes with the data it holds, and a request that arrives during a core reset waits until the
reset ends.

Test
----

The block has two modes, functional and scan shift. It is fully scanned with 16 chains. Chains 0 to 14 hold the
``clk`` flip-flops and chain 15 the ``ring_clk`` flip-flops, so no chain crosses clocks. With about 12,000 core
flip-flops (an estimate from the register list) a core chain holds about 800, and one load takes about 8 us at
100 MHz. The ring node's few hundred flip-flops make chain 15 short. Every clock gate is a wrapped kit gate whose
scan enable is tied to ``scan_en``, so all registers shift. The chains are stitched by location after the first
global placement.

Floorplan
---------

The outline follows from the 46% starting utilization, counted as cell and macro area over core area. The first
estimate is 8,500 um\ :sup:`2` of cells (50,000 cells at about 0.17 um\ :sup:`2` each) and 22,472 um\ :sup:`2` of
macros (16 x 16.72 x 84 um), so the core needs 30,972 / 0.46 = 67,330 um\ :sup:`2`. The die is 2:1 and keeps a
margin m = 2.16 um around the core, so we solve (W - 2m)(W/2 - 2m) = 67,330 for the die width. That gives a die of
373.4 x 186.7 um around a core of 369.1 x 182.4 um. The floorplan script derives every position below from the
netlist's own areas in the same way, and we redo these figures from the first synthesis.

The process and voltage monitor's keep-out is a square of a tenth of the die, 83.5 um a side, centred at x = W/3
= 124.5 um and y = H/2. It spans x = 82.7 to 166.2 um and y = 51.6 to 135.1 um, and carries hard placement
blockage and routing blockage on M1 to M5. M6 and M7 may cross it with no repeater inside. Above and below it, the
north and south strips are 49.4 um tall.

The 16 SRAMs stand in eight columns of two, flush with the north and south core edges, which leaves 182.4 - 168 =
14.4 um between the two macros of a column. A tile is two columns with their pin edges facing a channel of about
22 um that holds the tile's logic, the west column mirrored (MY) and the east column unrotated (R0). A tile is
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
     - 24.2
     - 55.4
   * - clearance
     - 79.6
     - 3.1
   * - keep-out column, with the north and south strips
     - 82.7
     - 83.5
   * - clearance, the same as on the west side
     - 166.2
     - 3.1
   * - tiles 1 to 3
     - 169.4
     - 166.3
   * - egress strip, taking the remaining width
     - 335.7
     - 35.6

The keep-out's west edge, at W/3 - W/(2 sqrt 20) = 0.2215 W, must clear tile 0, which ends at m + 22 + 55.4 =
79.6 um. The die must therefore be at least 359.3 um wide, which is a core of 355 um. On the east side, the keep-out's
east edge at 0.4451 W, three tiles and an egress strip of at least 27 um must fit inside the core, which needs only
W >= 352.3 um, so tiles 1 to 3 keep the west clearance from the keep-out wherever there is room. The floorplan
script fails if the keep-out touches a tile. The table shows how ``DEFER_DEPTH`` moves the outline.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 16 16 18

   * - ``DEFER_DEPTH``
     - cells
     - die (um)
     - keep-out side (um)
     - clearance (um)
     - macro gap (um)
   * - 1
     - 41,000
     - 364.3 x 182.1
     - 81.5
     - 1.1
     - 9.8
   * - 2
     - 50,000
     - 373.4 x 186.7
     - 83.5
     - 3.1
     - 14.4
   * - 3
     - 59,000
     - 382.4 x 191.2
     - 85.5
     - 5.1
     - 18.9

Every allowed depth fits. With less than about 6,200 um\ :sup:`2` of cells (about 36,000 cells) the die would fall
under 359.3 um, and we would then narrow the ingress strip rather than change the utilization. Where the gap
between the two macros of a column is under 14 um (depth 1), they abut. Rows shorter than 14 um next to a macro,
such as those in the clearances, are removed, because they would get no tap cells.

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
     - ring, scan, clocks and resets, below the keep-out, with ``clk`` near the middle of the edge
     - 136

Only M6 runs east and west over the keep-out, with about 1,300 tracks in its 83.5 um. The ingress groups of tiles
1 to 3 (about 420 wires) cross it on M6, which carries no power straps there. Tile 0's egress lanes (516 wires)
would leave too few tracks, so they pass through the south strip on M4 and M6. Layers, track counts, station
locations and repeater budgets for every long bus are set in the bus plan (Chuzhou-PBUF bus plan), and a check
script holds the placed design to it.

Power grid
~~~~~~~~~~

M1 and M2 carry the row rails. M5 and M6 straps form the lower mesh, and the M5 straps cross each SRAM's M4 supply
pins. The keep-out gets no straps below M7. M7 straps lead up to M8 and M9 straps drawn on the chip grid's pitch,
so the top's M8 and M9 continue over the block, and the block's supply pins are its M9 straps.

Static IR drop is held to 3% of 0.63 V, which is 18.9 mV per rail at the slow corner, measured from the block's M9
pins. Each SRAM counts as 2 mW at one access per cycle, or 3.2 mA, and the 16 of them draw 51 mA. The logic's
share comes from the power analysis with the workload's activity. The chip's own grid drop down to our M9 pins
comes on top of this and is budgeted by the chip team.

Timing budgets
--------------

Every stage gets one cycle of 888 ps at the slow corner (0.63 V, 100 C). We take off 27 ps of setup uncertainty,
apply 5% OCV to the data path, and derate the SRAM by 10% instead, because it has only a typical view. For the
flip-flops we use the kit's slow-corner figures of about 80 ps clock to output and 15 ps setup.

We checked the SRAM figures in the macro's Liberty. It has a single typical corner (0.7 V, 25 C). Clock to
``rd_out`` is 218 ps for every input slew and load in its table, output transition runs from 9 to 227 ps with
load, and ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` each need 50 ps of setup and 50 ps of hold. Its minimum
clock period is 157 ps. Derated, that is 240 ps clock to output and 55 ps of setup and hold. Every figure in the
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
     - as above; all within the north strip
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

For the hold side, the SRAM clock running 40 ps early leaves about 15 ps of the derated 55 ps hold for the data
path, which a register's fast-corner clock to output covers. The remaining hold buffers are counted in the size
estimate. The long buses need one station each way, whose places and budgets are in the bus plan.

Size and DEFER_DEPTH
--------------------

Each deferral entry costs about 9,000 cells (16 banks of 136 bits with their muxes and tag compares). Without the
entries the block is about 32,000 cells, so the planned ``DEFER_DEPTH`` of 2 gives about 50,000 cells, 1 gives
41,000 and 3 gives 59,000. The stall figure holds at 2 entries or more. The first synthesis counts the cells, and
``DEFER_DEPTH`` is then set within 1 to 3 to come nearest 50,000.

The measured figures come from the first synthesis and are added here once it has run.

Verification
------------

The protocol between reads, writes, the deferral queues and the pending-write table is the block's main job. It is
model-checked at the smallest size where requests collide, and what the models found is given in Chuzhou-PBUF
protocol model check. The self-checking testbench is written from Chuzhou-PBUF interface. Its sustained workload
measures the stall rate and the throughput each way, checks the handle and read latencies at exactly 2 and 6, and
gives the activity for power.
