Chuzhou-PBUF integration notes
==============================

Chuzhou-PBUF (``pbuf``) is a hard block, placed 16 times on the chip, one slice per group of four 100GbE ports. Each
instance holds 16 SRAM macros (``fakeram_256x128``) and 41,800 standard cells at trial synthesis (run synth_d123),
before the clock trees and the buffers that placement and hold repair add. Its 2:1 outline is derived from that
area, and run place_d3 had a die of 364.8 x 182.5 um. Every port is registered next to its pin, so the block's
timing at its pins does not depend on the SRAM's typical-only view. The ports, registers and outcomes are given in
Chuzhou-PBUF interface, and the derivation of the outline in Chuzhou-PBUF plan (Floorplan).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.125 GHz
     - core clock, entering at the middle of the south edge, and 100 MHz in scan shift
   * - ``ring_clk``
     - 200 MHz
     - asynchronous to ``clk``, and 100 MHz in scan shift

The block's own trees hold its port registers within 30 ps of their mean arrival, and the timing model gives the
insertion delay of each clock. The chip must meet these budgets outside the block, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Interface
     - Input delay
     - Output delay
   * - ingress (``ing_*``)
     - 355 ps
     - 355 ps
   * - egress (``egr_*``)
     -
     - 355 ps
   * - queue manager (``qm_*``)
     - 485 ps
     - 485 ps
   * - ring (``ring_*``)
     - 2 ns
     - 2 ns

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted and released at any time, with no
relation to either clock. The block synchronizes both assertion and release. A reset must stay low for at least
three cycles of its own clock to be seen. At power-up both must be asserted together, with both clocks running,
for at least three ``ring_clk`` cycles, because the block clears its packet-open bits only while it sees both.

Either reset can be used alone. A core reset alone voids all buffer state and leaves the ring node and its
configuration running. A ring reset alone returns the configuration to every bank enabled while traffic goes on.
In ``test_mode`` both synchronizers are bypassed, and the reset pins act directly on the registers.

Queue manager
-------------

The queue manager sits across the chip's centre and drives the block's north edge. It must:

* offer free rows on the 16 links, and keep each row in exactly one place (offered, held by a stored cell, or
  kept by itself);
* read a handle no earlier than the cycle after it was returned, with the reads of one cycle on distinct banks;
* offer a row again only after its handle has been returned and every read of its cell taken;
* see the same core reset as the block. After it, the queue manager discards every handle and every partial packet,
  treats all 4,096 rows as free and offers them again, and reads nothing written before the reset. A core reset
  voids every handle and row, because the block's queues and free-row FIFOs are cleared with it.

The exact rules and edges are in Chuzhou-PBUF interface (Queue manager's rules, and Resets). The block checks only
the distinct-bank rule, and reports a break of it as LANE_CONFLICT.

Register ring
-------------

The ring enters and leaves on the south edge as one 48-bit word with a valid bit, on ``ring_clk``. Each slice adds
one ring cycle. A command reaches the slice where its hop count is zero and is answered in the same slot, so the ring
master can address the 16 slices by hop count alone and never has to leave a slot free for an answer. Core status
is read by a SNAPSHOT command followed by READs, as described in Chuzhou-PBUF interface (Register ring).

Monitor keep-out
----------------

The chip places a process and voltage monitor in every slice, in a square keep-out of a tenth of the outline,
centred a third of the way in from the west edge and halfway up (81.6 um a side, from x = 80.8 to 162.4 um and y =
50.2 to 132.3 um in the outline of run place_d3). The block puts no cells there and routes nothing below M6. Its M6
and M7 wires cross the keep-out with no repeater inside, and it draws no power straps there below M7. The monitor's
own connections and supply have to leave through M6 to M9 where the block leaves room, which the LEF abstract shows.
The tracks that the block uses over the keep-out are listed in Chuzhou-PBUF bus plan.

Pins and power
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Pins
     - Layers
   * - west
     - ingress, port by port
     - horizontal (M4)
   * - east
     - egress, lane by lane
     - horizontal (M4)
   * - north
     - queue-manager links, above the keep-out
     - vertical (M5)
   * - south
     - ring, scan, clocks and resets, below the keep-out
     - vertical (M5)

Signals use M1 to M7. The supply pins are the block's M9 straps, drawn with the M8 straps on the chip grid's pitch
from the block's origin, so the chip's M8 and M9 grid continues over the block. The block holds its static IR drop
to 3% of 0.63 V per rail from its M9 pins, with each SRAM counted as 2 mW. The chip's grid drop down to those pins
adds to that, so the chip-level limit has to be shared between the two levels.

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``ring_clk``. In shift, ``scan_en`` and ``test_mode`` are both 1 and both clocks run at 100 MHz.

Hand-off views
--------------

All views are built by make from the signed-off database and must match it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the full layout, with the kit's cells and the SRAM macros merged in
   * - LEF abstract
     - outline, pins and obstructions per layer, with the keep-out open below M6
   * - Liberty timing model
     - one per corner (slow and fast), for both clocks, from the routed block
   * - netlist
     - the routed netlist, with scan chains stitched
   * - SPEF
     - parasitics of the routed block, per corner
   * - SDC
     - the block's constraints by mode (functional and shift), which the chip's constraints must agree with
   * - pin order
     - every pin with its edge, layer and position
   * - bus plan
     - Chuzhou-PBUF bus plan, with the layers and stations of the long buses, for planning the chip's routing
       over and around the block
