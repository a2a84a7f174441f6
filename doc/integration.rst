Chuzhou-PBUF integration notes
==============================

Chuzhou-PBUF (``pbuf``) is a hard block that the chip places 16 times, one slice for each group of four 100GbE
ports. It is one flat level of 364.986 x 182.790 um with 16 SRAM macros (``fakeram_256x128``), and it runs on two
clocks, ``clk`` at 1.125 GHz and ``ring_clk`` at 200 MHz. Synthesis gives 44,462 cells, and run closure_c2 places
55,422 standard cells without taps and fill, 3,210 of them hold buffers. Every port is registered next to its pin.
The block's ports and behaviour are given in Chuzhou-PBUF interface, and the derivation of its outline in
Chuzhou-PBUF plan (Floorplan).

This page tells the chip team what the block needs from the chip and what the chip may assume of it. Its figures
come from release 1.0, the layout that run signoff_rel3 signed off (commit b136068). That layout is the same, DEF
for DEF from the clock tree on, as the one of run closure_c2 (commit 8885e1a), on which the clock and keep-out
figures below were measured.

Release 1.1 is ECO 1 on that layout. It moves one pin inside the block, so the core's copy of the ring reset comes
from the ring node's own synchronizer, and reroutes two nets on M2 to M5. Cells, pins, pin order, outline, clock
tree, LEF and SDCs are those of release 1.0, and the clock, keep-out and port figures below hold for both. What the
chip must change is its reset sequence (see Resets). The timing models differ slightly, since the ``ring_rst_n`` pin
lost one load.

Hand-off views
--------------

``make handoff`` builds every view from the signed-off database into ``build/handoff``. The LEF, the pin order,
the six timing models and the two SDCs are also committed in ``views/``, and sign-off's rebuilt check holds them
equal to the ones built from the layout that it signs off. ``make handoff-views`` copies newly built ones there.
Release 1.1's views come from ECO 1's database: ``make eco1-handoff`` builds them into ``build/eco1/handoff``, and
the committed ones are in ``views/eco1/``.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - View
     - File
     - Content
   * - GDS
     - ``pbuf.gds``
     - the final layout merged with the kit's cell layouts, with the SRAMs as empty cells, since the kit has
       no layout for them. Its library and structure dates are zero, so one layout gives one SHA-256.
   * - LEF abstract
     - ``pbuf.lef``
     - outline, signal pins as placed, supply pins on M8 and M9, obstructions (see `Monitor keep-out`_)
   * - timing models
     - ``pbuf_MODE_CORNER.lib``
     - one cell ``pbuf`` for each mode (``func``, ``shift``) and corner (SS, TT, FF)
   * - netlist
     - ``pbuf.v``
     - the final netlist with the scan chains stitched, without fill cells
   * - parasitics
     - ``pbuf.spef``
     - one SPEF for all three corners, because the kit's extraction rules hold a single RC model. OpenROAD
       extracts it from the final DEF with the kit's rules and via resistances, as sign-off does.
   * - constraints
     - ``pbuf_func.sdc``, ``pbuf_shift.sdc``
     - the block's constraints by mode, as signed off, in plain SDC (see `Port budgets`_)
   * - pin order
     - ``pbuf_pins.txt``
     - every signal pin with its edge, order along the edge, layer and centre
   * - bus plan
     - ``bus_plan.rst``, ``bus_plan_placed.txt``
     - Chuzhou-PBUF bus plan, and a table of the placed stations, repeaters and layers beside the planned ones

Clocks
------

Both clocks enter on the south edge. The block builds its own trees, so the chip delivers each clock to its pin
only. The insertion delay below is the mean arrival at the block's registers after an ideal edge at the pin, with
the range over the registers in brackets. Each register counts midway between its early and late arrival under
the 5% derates of the constraints. Figures are in ps, measured on the final DEF and SPEF of run closure_c2 with the
kit's libraries of each corner. The 16 SRAM clock pins are left out, since their branches are built to run about
40 ps ahead of their tile's registers (259.1 to 281.5 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 12 12 12 14

   * - Clock
     - Pin
     - Function
     - Shift
     - SS
     - TT
     - FF
   * - ``clk``
     - south, x = 161.532 um
     - 1.125 GHz
     - 100 MHz
     - 301.7 (281.2 to 336.8)
     - 225.6 (211.6 to 251.0)
     - 183.1 (171.3 to 205.4)
   * - ``ring_clk``
     - south, x = 128.076 um
     - 200 MHz
     - 100 MHz
     - 53.3 (52.6 to 53.9)
     - 40.8 (40.2 to 41.3)
     - 33.9 (33.3 to 34.5)

The port budgets count from the mean of these arrivals, so the chip balances the registers that talk to the block
to the block's pin arrival plus the mean above. The block's own port registers, which launch and capture at the
pins, lie in this window around that mean. The window's width and the largest distance of any port register from
the mean are given below it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port registers
     - SS
     - TT
     - FF
   * - ``clk`` (1,612 registers)
     - 282.8 to 312.8 ps
     - 213.2 to 237.4 ps
     - 173.8 to 195.6 ps
   * - width, distance from the mean
     - 30.1 ps, 18.9 ps
     - 24.2 ps, 12.5 ps
     - 21.7 ps, 12.5 ps
   * - ``ring_clk`` (98 registers)
     - 53.0 to 53.9 ps
     - 40.4 to 41.3 ps
     - 33.4 to 34.3 ps
   * - width, distance from the mean
     - 0.9 ps, 0.6 ps
     - 0.9 ps, 0.5 ps
     - 0.9 ps, 0.5 ps

The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in a held word that a
synchronized handshake qualifies, so the chip needs no relation between them.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) enter on the south edge, are active low, and may be asserted and
released at any time. The block synchronizes both assertion and release, so they need no timing relation to
either clock, and the constraints bound each to one core cycle of 888 ps with no hold check. One ``clk`` edge that
samples ``rst_n`` low is a full core reset. The chip must hold ``rst_n`` low for at least 2 cycles of ``clk``
(1.78 ns) and ``ring_rst_n`` for at least 3 cycles of ``ring_clk`` (15 ns), and ``ring_rst_n`` must be free of
glitches (Chuzhou-PBUF interface, Pulse length). At power-up both
are asserted with both clocks running, and ``rst_n`` stays low until at least 25 ns after ``ring_rst_n`` falls,
because the block clears its packet-open bits only while it sees both and its copy of the ring reset lags the pin
by up to 15 ns. A core reset meant to act alone begins at least 20 ns after a ring reset ends. Release 1.0 needed
only three ``clk`` cycles of overlap at the pins (Chuzhou-PBUF interface, Both resets together).

Either reset can be used alone. A core reset alone voids all buffer state and leaves the ring node and its
configuration running. A ring reset alone returns the configuration to every bank enabled while traffic goes on.
In ``test_mode`` both synchronizers are bypassed, and the reset pins act directly on the registers. The exact
edges are in Chuzhou-PBUF interface (Resets).

Port budgets
------------

Budgets count from the clock edge as it reaches the block's registers on average (the mean in `Clocks`_), at the
slow corner. An input budget is the latest arrival at the pin that the chip may give after that edge. An output
budget is the time that the chip may take from the pin to its own register, before the next such edge. The block
met these in sign-off with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output, so the chip's
drivers should be no weaker and its loads no larger. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Interface
     - Edge
     - Input
     - Output
     - Clock
   * - ingress (``ing_*``)
     - west
     - 355 ps
     - 355 ps
     - ``clk``
   * - egress (``egr_*``)
     - east
     -
     - 355 ps
     - ``clk``
   * - queue manager (``qm_*``)
     - north
     - 485 ps
     - 485 ps
     - ``clk``
   * - register ring (``ring_*``)
     - south
     - 2 ns
     - 2 ns
     - ``ring_clk``
   * - every port, scan shift
     -
     - 3 ns
     - 3 ns
     - the port's clock at 100 MHz

In the functional mode, ``scan_in`` and ``scan_out`` carry no function and are bounded to one core cycle, like the
resets.

The block's own constraints in ``flow/constraints`` take the reference of each budget from sign-off's helper while
they are read, so no chip flow can read them. The hand-off SDCs are written out instead by a timing session of the
final layout at SS, TT and FF together, and need no other file. Each budget counts from the clock pin of the
register whose arrival, midway between early and late, lies nearest the mean at all three corners
(``-reference_pin``). For the release 1.0 layout these are ``u_tile_1.g_bank[0].u_bank.head[1]$_DFFE_PP_/CLK``
for ``clk`` and ``u_ring_node.snapshot_drops[18]$_SDFFE_PP0P_/CLK`` for ``ring_clk``. The files give their units
(ps, fF) and ask for on-chip variation, which their derates assume. Sign-off picks the reference register at each
corner on its own, so a slack that a port sets can differ from sign-off's by up to about 1 ps. ``make
check-handoff-sdc`` holds each mode's worst setup and hold slack at SS and FF within 1 ps of sign-off's (run
handoff_sdc).

On the 1.25 GHz grade's layout no one register came within 1 ps of each corner's own in both its early and its
late arrival, and the register nearest the mean at all three corners put the functional setup at SS 2.3 ps below
sign-off's. The grade's SDCs therefore take, for each clock, the register whose arrival gives the worst setup and
hold at SS, TT and FF nearest those that each corner's own register gives, found by a timing session of the
hand-off views at each corner (run handoff_reference). A port path whose slack lies within a picosecond or two of
the worst can still read that much apart from sign-off's.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on the die edge, on M4 on the west and east edges and on M5 on the
north and south edges. ``pbuf_pins.txt`` lists each one with its order along its edge, counted from the south end
of the west and east edges and from the west end of the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 24 44

   * - Edge
     - Pins
     - Layer
     - Span along the edge
     - Pins
   * - west
     - 524
     - M4
     - y = 33.1 to 149.6 um
     - ingress, port by port
   * - north
     - 380
     - M5
     - x = 92.1 to 159.4 um
     - queue-manager links, above the keep-out
   * - east
     - 516
     - M4
     - y = 33.3 to 149.4 um
     - egress, lane by lane
   * - south
     - 136
     - M5
     - x = 80.9 to 162.4 um
     - ring, scan, clocks, resets, ``scan_en`` and ``test_mode``, below the keep-out

The abstract blocks M1 to M7 over the whole block outside the keep-out, pins included, as the layout tool's own
abstracts do. The chip's router reaches each pin from outside the die edge.

Monitor keep-out
----------------

The chip places its process and voltage monitor in a keep-out from x = 80.784 to 162.540 um and y = 50.490 to
132.300 um. The block puts no cells there and routes nothing below M6, so M1 to M5 are free for the monitor and
are left open in the abstract. The block's own M6 and M7 wires cross the keep-out (490 nets on M6 at placement,
run closure_c2), and its M7 straps run over it. The abstract blocks each of these shapes, widened by one track on
each side, so a chip wire next to them stays at least one free track away and the coupling that the block was
signed off with does not grow. None of the 1,278 M6 tracks over the keep-out is free across its whole width, but
1,067 are free in part. Of the 1,277 M7 tracks over it, 4 are free across its whole height and 547 in part. The
monitor's own connections and supply leave through those gaps up to the M8 and M9 straps.

Power grid
----------

The block's supply pins are its M8 and M9 straps, which run across the whole block so that the chip's M8 and M9
grid continues over it. The chip's straps must fall on the block's, so the chip places the block's origin
7.56 um short of one of its VSS straps in both x and y, and its VDD straps then lie 3.2 um further on. The block already joins its M8
and M9 straps by vias at every crossing.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 30 24

   * - Net
     - Layer
     - Straps
     - Centres from the block's origin
     - Width, pitch
   * - ``VSS``
     - M9 (vertical)
     - 17
     - x = 7.56 + 21.6 n um
     - 1.6 um, 21.6 um
   * - ``VDD``
     - M9 (vertical)
     - 17
     - x = 10.76 + 21.6 n um
     - 1.6 um, 21.6 um
   * - ``VSS``
     - M8 (horizontal)
     - 9
     - y = 7.56 + 21.6 n um
     - 1.6 um, 21.6 um
   * - ``VDD``
     - M8 (horizontal)
     - 8
     - y = 10.76 + 21.6 n um
     - 1.6 um, 21.6 um

The LEF gives each strap whole as a pin shape. The block's signals use M1 to M7, so the chip may route over the
block on M8 and M9 between the straps.

IR drop and power
-----------------

These figures are those of the release sign-off, run signoff_rel3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - static IR drop per rail, from the M9 pins, at SS
     - 1.49% of 0.63 V (9.4 mV) on VDD, 1.47% on VSS
     - signoff_rel3
   * - its share of the 3% limit (18.9 mV)
     - 50%
     - signoff_rel3
   * - power at the workload, SS
     - 125.1 mW, of which the SRAMs 83.5 mW
     - signoff_rel3

Drops add down a hierarchy. If the chip holds 3% at the cells, its own grid down to the block's M9 pins may drop
at most 9.5 mV (1.51%, from the block's drop in run signoff_rel3). Both figures count each SRAM at the specified
2 mW, because the macro's Liberty has a typical view only, so they are estimates.

Timing models
-------------

Each model is written from the final netlist and its parasitics in a session of its own for one corner and one
mode, from the mode's SDC without its driving cell, which the writer would otherwise count into every arc.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 888 ps, ``ring_clk`` 5 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both 10 ns

Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the kit's libraries of each. The chip must read the models as
follows:

- The setup and hold tables already hold the block's 5% derates. The clock-to-output arcs hold none, and take the
  chip's own cell derate like any other cell's delay. The chip therefore derates the ``pbuf`` cell as it derates
  its other cells (``-cell_delay``, early 0.95, late 1.05), and sets no ``-cell_check`` derate on it.
- Clock uncertainty is the chip's to apply. It enters only the model's minimum period (843.1 ps for ``clk`` at SS).
- The models leave out the SDC's maximum delays and its exceptions to ports. The chip has to bound the resets,
  ``scan_in`` and ``scan_out`` in the functional mode itself, as the block's SDC does. The models keep the hold
  exceptions from ports, so the resets and ``scan_in`` have no hold arc, while ``scan_out`` has an early arc.
- Each output pin's capacitance stands for the block's wire to the port, and the timer adds it to the load.
- The clock pins carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which
  are the earliest and the latest arrival at any clock pin, SRAMs included, without derates (``clk`` 254.1 and
  345.7 ps at SS).

``make check-timing-model`` compares the committed models with flat timing of the final netlist and SPEF at every
corner and in both modes. Setup and hold at every input and early and late clock-to-output at every output agreed
within 1.08 ps, against a tolerance of 2 ps, over 37,140 figures (runs closure_c2 and signoff_rel3).

``make check-timing-model-signoff`` times the same figures with sign-off's timer on the parasitics that sign-off
extracted itself. Its extraction gives the block 4.6% less net capacitance, so the figures move by a few ps either
way. Over all six models every figure agreed within 16 ps (run models_signoff). On the optimistic side, where a
model asks less setup or hold, or gives a later early or an earlier late output arrival, the functional ports
stayed within 7.8 ps. Up to 13.4 ps came at the scan ports (``scan_out[6]`` early arc at SS) and 10.4 ps at
``rst_n`` setup in shift.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, on the south edge. In shift,
``scan_en`` and ``test_mode`` are both 1, both clocks run at 100 MHz, and ``test_mode`` also bypasses the reset
synchronizers and opens every clock gate. No chain crosses clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Output
   * - 0 and 7
     - ``clk``
     - 1,050 each
     - as shifted in
   * - 10
     - ``clk``
     - 1,049
     - as shifted in
   * - 1 to 6, 8, 9, 11 to 14
     - ``clk``
     - 1,049 each
     - inverted
   * - 15
     - ``ring_clk``
     - 184
     - as shifted in

One load takes 10.5 us at 100 MHz. The reset synchronizers and the units' late-reset registers are off the chains.

A chip that times the shift mode in OpenSTA with the kit's sequential views loses the clock of every register
behind the block's 64 clock gates. Those views make the gate's clock arc conditional on ``(ENA) + (!ENA * SE)``,
and OpenSTA drops the arc where ``SE`` is held at 1, as it is in shift. Sign-off and ``make check-handoff-sdc``
read the views with that one condition removed.

Register ring
-------------

The ring enters and leaves on the south edge as one 48-bit word with a valid bit (``ring_in_*``, ``ring_out_*``) on
``ring_clk``. Each slice adds one ring cycle. A command reaches the slice where its hop count is zero and is
answered in the same slot, so the ring master addresses the 16 slices by hop count alone and never leaves a slot
free for an answer. Core status is read by a SNAPSHOT command followed by READs, as Chuzhou-PBUF interface
(Register ring) describes. The chip chains the ring ports from the ring master through the 16 slices and back.

Queue manager
-------------

The queue manager sits across the chip's centre and drives the block's north edge. It has to keep the rules of
Chuzhou-PBUF interface (Queue manager's rules): a row is offered, held by a stored cell or kept by itself, and in
exactly one place; a handle is read no earlier than the cycle after it was returned, and the reads of one cycle go
to distinct banks; a row is offered again only after its handle has come back and every read of its cell has been
taken. It must see the same core reset as the block, after which it treats all 4,096 rows as free and reads
nothing written before the reset. The block checks only the distinct-bank rule, and reports a break of it as
LANE_CONFLICT.

Release 1.2 at 1.25 GHz
-----------------------

Release 1.2 (``pbuf_1g25``) is the block with ``clk`` at 1.25 GHz, and the chip takes it in release 1.1's place.
Nothing changes in the chip's floorplan. The outline, the pins and their order, the monitor keep-out and the M8
and M9 supply straps are those of release 1.1, and the block's signals stay on M1 to M7. Its function, latencies and
reset contract are release 1.1's too. What the chip changes is this:

* ``clk`` runs at 0.8 ns in the functional mode, while ``ring_clk`` stays at 5 ns and scan shift at 100 MHz;
* the views come from ``views/1g25/``, whose timing models and SDCs carry the grade's own clock insertion and
  budget reference registers.

The port budgets keep their values in ps (see `Port budgets`_). The chip's wires to the ports therefore get no more
time than with release 1.1, and it is the block that gives up the 88 ps of the shorter cycle. The figures on the
rest of this page are those of releases 1.0 and 1.1.

Release 1.3, the grade laid out for power
-----------------------------------------

Release 1.3 (``pbuf_1g25_lp``) is release 1.2 laid out again for power and area, and the chip takes it in release
1.2's place. Its outline, pins and their order, monitor keep-out, M8 and M9 straps, signal layers, clocks, port
budgets and constraints are release 1.2's, and so are its function, latencies and reset contract. What the chip
changes is this:

* the views come from ``views/1g25_lp/``, whose LEF and pin order equal release 1.0's (``make 1g25-lp-pin-match``)
  and whose timing models and SDCs are the new layout's own;
* the block's scan chains hold 16 more registers, so the chip's test patterns are generated again from the new
  netlist, and ``test_mode`` stays static as before.

Nothing in the chip's floorplan, clocks or supply changes. The block's power at the workload is lower, so the
chip's figures for release 1.2 stay on the safe side.

Release 1.4, the square derivative
----------------------------------

Release 1.4 (``pbuf_sq``) is release 1.3's RTL at release 1.1's clock in a square outline, for a chip that tiles
its slices in a square array. It is not a drop-in for any earlier release. Its pin names, directions and layers,
its clocks, modes, port budgets, function, latencies and reset contract are release 1.1's, and so are its SDCs but
for their first line. What the chip changes is this:

* the footprint: the block is 258.282 x 258.120 um (66,668 um\ :sup:`2`), against 364.986 x 182.790 um;
* the pin positions, from ``views/sq/pbuf_pins.txt``:

  .. list-table::
     :header-rows: 1
     :widths: 12 10 10 26 42

     * - Edge
       - Pins
       - Layer
       - Span along the edge
       - Pins
     * - west
       - 524
       - M4
       - y = 96.1 to 162.1 um
       - ingress, port 0 at the top, each port's valid, last and ready, then its data from bit 0, top down
     * - north
       - 380
       - M5
       - x = 110.4 to 146.8 um
       - queue-manager links, bus by bus from the west, each from bit 0
     * - east
       - 516
       - M4
       - y = 96.3 to 161.9 um
       - egress, lane 0 at the top, each lane's valid, then its data from bit 0, top down
     * - south
       - 136
       - M5
       - x = 123.2 to 138.1 um
       - ring input, ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``clk`` at x = 129.1 um, ``test_mode``, ``scan_en``,
         scan, ring output

* the views, from ``views/sq/``, with the layout's own timing models and SDCs;
* the monitor's place in the slice: the keep-out is x = 45.252 to 126.954 um and y = 88.020 to 170.100 um, the
  same rule as before (a tenth of the die, centred a third of the way in from the west edge and at half the height),
  with no cells and no routing below M6; the block's M6 and M7 wires cross it (455 nets on M6 at placement);
* the slice pitch: the block's M8 and M9 straps keep the chip grid's 21.6 um pitch and offsets from the block's
  origin (``VSS`` at 7.56 + 21.6 n um and ``VDD`` at 10.76 + 21.6 n um, 12 of each on each layer), so the chip's
  straps continue over every slice only where slices are pitched at a multiple of 21.6 um, 259.2 um or more
  (12 x 21.6 um, 0.92 um more than the block in x and 1.08 um in y).

Nothing in the chip's clocks or budgets changes. The block's scan chains hold release 1.3's registers less the core
reset synchronizer's late register (15,961 registers), so the chip's test patterns come from the new netlist.

Release 1.5, the half-width memory derivative
---------------------------------------------

Release 1.5 (``pbuf_m64``) builds each bank from two ``fakeram_256x64`` halves, for a chip whose memory supply offers
the bank memory only as 64-bit-wide instances. It is a drop-in for release 1.1 at the footprint, pins and timing:
its outline (364.986 x 182.790 um), its pins with their names, directions, layers, shapes and order, the monitor
keep-out and the M8 and M9 straps equal release 1.1's abstract (``make m64-pin-match``), and its clocks, modes, port
budgets, function, latencies and reset contract are release 1.1's. What the chip changes is this:

* the views, from ``views/m64/``: the abstract (the same pins and straps, with obstructions over the new macro
  places), the timing models and SDCs of the new layout, and the netlist, whose 32 SRAM instances are
  ``u_tile_T.g_bank[B].u_bank.u_sram.half_0`` (bits 0 to 63) and ``half_1`` (bits 64 to 127);
* the memory supply's ``fakeram_256x64`` views at the chip's level, for the halves inside the block;
* the block's scan chains, which hold release 1.4's registers (15,961), so the test patterns come from the new
  netlist.

It is not a drop-in at power. The half's views give it a full-width macro's clock energy and leakage, and each half
is accessed on every access to its bank, so 32 halves take twice the SRAM power of 16 macros. These figures are
sign-off's, run signoff_rel9, at SS (0.63 V):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - At the workload
     - Release 1.1
     - Release 1.5
     - Supply current, 1.5
   * - power, each SRAM at its view's power plus the specified 2 mW
     - 125.1 mW
     - 204.2 mW
     - 324 mA
   * - of it the SRAMs (16 macros, or 32 halves)
     - 83.5 mW
     - 166.0 mW
     - 264 mA
   * - of it the specified 2 mW for each SRAM
     - 32 mW
     - 64 mW
     - 102 mA
   * - standard cells
     - 41.7 mW
     - 38.1 mW
     - 61 mA
   * - static IR drop inside the block, VDD and VSS
     - 1.49%, 1.47%
     - 1.93% (12.1 mV), 1.62%
     -

The chip must check its grid at the new current before it takes release 1.5: 324 mA a slice at the workload, 79 mW
and 125 mA more than release 1.1, with the drop inside the block at 12.1 mV of the 18.9 mV that 3% allows. If the
chip holds 3% at the cells, its own grid down to the block's M9 pins may drop at most 6.8 mV (1.07%) over a
release 1.5 slice, against 9.5 mV over release 1.1's. Both figures count each half at the specified 2 mW on top of its
typical-only view, so they are estimates.

Nothing in the chip's floorplan, clocks or budgets changes. The SRAM clock pins now number 32, each on its own
buffer inside the block and held 40 +- 10 ps ahead of its tile's registers at SS and 24 +- 6 ps at FF, which the
block's own clock tree keeps and the chip does not see.

Release 1.6, functional ECO 2
-----------------------------

Release 1.6 (``pbuf_eco2``) is release 1.1 with one more read-only ring register and 620 spare cells, made as a
functional ECO on release 1.1's final layout, and the chip takes it in release 1.1's place. Its figures are those of
run signoff_rel10.

- **Register map.** DEFERRALS at 0x13 reads the snapshot of a 32-bit count of the cells that joined a bank's
  deferral queue, saturating at 2^32 - 1. It resets to 0, is cleared by a core reset and SNAPSHOT_CLEAR, is copied
  at the same edge as STICKY, DROPS and STALLS, and is answered at once from the last completed snapshot. A ring
  reset clears the snapshot register to 0, and a WRITE to 0x13 gets response F. Chuzhou-PBUF interface (Register
  ring, Release 1.6) gives the fixed number of core edges from a push to its count. Releases 1.0 to 1.5 answer
  0x13 as an unknown address, so the ring master's driver may read it only from release 1.6 slices.
- **Views.** ``views/eco2`` holds the abstract, the pin order, the six timing models (from the hand-off SPEF, one
  corner and one mode a session), the two SDCs and ``spares.txt``. ``make eco2-handoff`` builds the GDS, netlist
  and SPEF beside them. The abstract's outline, pins, pin order, layers and M8/M9 straps are release 1.1's, which
  ``make eco2-pin-match`` checks against ``views/eco1``.
- **Scan.** The 75 new core flops and the 40 spare flops go into chains 0 to 14, and the 32 new ring flops into
  chain 15. Chains 0, 6 and 11 now hold 1,056 flops, chains 1 to 5, 7 to 10 and 12 to 14 hold 1,057, and chain 15
  holds 216 (release 1.1: 1,049 or 1,050, and 184). One load takes 10.57 us at 100 MHz. The flops sit at new
  places in each chain and each adds an inversion, so the chip's test patterns must be generated again from
  release 1.6's netlist. The scan shift simulation of the final netlist passes a 256-bit pattern through all 16
  chains. The output polarity of each chain is not tabulated here: the pattern generator reads it from the netlist.
- **Spare cells.** Twenty clusters stand three up each tile channel, two in each of the west and east strips and
  two in each of the north and south strips, so that no logic lies more than about 60 um from one. Each holds 6
  INVx1, 5 NAND2x1, 5 NOR2x1, 4 AOI22x1, 4 OAI22x1, 3 XOR2x1 and 2 SDFHx1 (RVT) and 2 TIELOx1, 620 cells in all,
  1.1% of the placed cells. ``views/eco2/spares.txt`` lists each with its cell and place. A metal-only fix takes the
  spares nearest the logic it changes: it cuts the chosen inputs from their tie cell, wires them and the spare's
  output to the nets of the fix on M1 to M7, and leaves the base layers as they are. A spare flop has D tied low, its
  scan enable on ``scan_en``, its clock on an ungated leaf and its scan input and output on a chain, so a fix that
  gives it a D net keeps the chains whole and their lengths unchanged; its clock needs no new wire. Unused spares keep
  their inputs tied and their outputs open. A fix so made needs a new ECO level with its own sign-off, and new test
  patterns where it uses a spare flop.
- **Power.** The block's standard cells take 0.2 to 0.3 mW more at the workload than release 1.1's (run
  signoff_rel10), within the supply current that release 1.1's notes give.

Nothing changes in the footprint, the pins and their order, the clocks, the port budgets, the monitor keep-out or
the supply straps. The 16 SRAM leads stay in release 1.1's window of 40 +- 10 ps at SS.

What was not checked
--------------------

- No chip-level route has been tried on the abstract, so pin access under the obstructions and the monitor's
  escape through the keep-out's free M6 and M7 tracks are unproven.
- ``make check-lef`` compares the abstract's size, pins, supply straps and pin order with the final DEF, and that
  its obstructions cover the block outside the keep-out and leave M1 to M5 open inside it. It does not compare the
  obstructions over the keep-out with the block's M6 and M7 wires.
- The timing models are compared with flat timing at one operating point, ideal edges at the inputs and 10 fF at
  the outputs. Other slews and loads are read from the writer's tables unchecked, and so are the pin capacitances,
  transition limits and clock-pin arcs. All six models were compared with the sign-off timer on sign-off's own
  parasitics (run models_signoff), but only to 20 ps. They agree with it within 16 ps, and they were not rewritten
  from those parasitics. The 2 ps check holds them to the layout tool's timer and extraction, from which they were
  written.
- The hand-off SDCs are compared with sign-off by each mode's worst setup and hold slack at SS and FF, not path
  by path and not at TT.
- The timing models are written from the router's own extraction of the final layout, not from the hand-off SPEF,
  which has some 5% less wire capacitance.
- Power and IR drop rest on the SRAM's typical-only view and its specified 2 mW.
- The bus plan table comes from the placed design, which is what the bus plan check reads.
