Chuzhou-PBUF bus plan
=====================

Four long buses cross the block. The ingress groups carry every written cell from the west strip to its bank
tile, the egress lanes bring every read cell from the tiles to the east edge, the read requests fan out from the
north strip to all four tiles, and the handles run from the ingress strip up to the north pins. Each bus has
exactly one register stage, its station, between its end registers, because the write and read latencies are
fixed (Chuzhou-PBUF plan, Write pipeline and Read pipeline). This page fixes where the stations stand, which
layers the buses use and how many repeaters they may need. The placement script holds the stations to these
places, and scripts/check_bus_plan.tcl measures the placed design against them.

Floorplan figures
-----------------

The figures below are those of the shipped outline (``DEFER_DEPTH`` 3, a die of 365.0 x 182.8 um, fixed at RTL
freeze). The floorplan script derives every position from the outline and the macros. All coordinates are die
coordinates in um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x
     - y
   * - ingress strip
     - 2.2 to 24.1
     - whole height
   * - tile 0, channel
     - 40.9 to 62.9
     - whole height
   * - monitor keep-out
     - 80.8 to 162.5
     - 50.5 to 132.3
   * - south strip, north strip
     - 80.8 to 162.5
     - below 50.5, above 132.3
   * - tile 1, 2 and 3 channels
     - 180.5 to 202.5, 235.9 to 257.9, 291.3 to 313.3
     - whole height
   * - egress strip
     - 330.1 to 362.8
     - whole height
   * - top strip, above the north macros
     - every tile
     - 170.6 to 180.6

The SRAMs have obstructions on M1 to M4, and the keep-out blocks M1 to M5. East-west wires can therefore cross a
macro column only on M6, and the keep-out also only on M6. M2 and M4 run east and west only through the strips,
the channels and the top strip, since the stacked macros stand 0.48 um apart with no rows between them.

.. list-table:: Horizontal tracks at the crossings that matter
   :header-rows: 1
   :widths: 40 15 15 30

   * - Crossing
     - Layer
     - Tracks
     - Notes
   * - over the keep-out (81.8 um)
     - M6
     - 1,278
     - no power straps over the keep-out
   * - over a macro column (178.5 um)
     - M6
     - about 2,570
     - after the M6 straps, 2 x 0.288 um every 10.8 um
   * - a quarter of the height, over a macro column (45.8 um)
     - M6
     - about 660
     - one egress lane's band
   * - south strip, north strip (48.3 um and 48.2 um)
     - M4, M6
     - 1,007 and about 700
     - M6 after its straps
   * - a macro column of tile 0 beside either strip (48.3 um)
     - M6
     - about 700
     - tile 0's two lanes of that side, its read words, handles and request links

A tile channel is 22 um wide, with about 611 M3, 458 M5 and 343 M7 vertical tracks before the straps. At any height
it carries the read words of the two banks on the far side of that height to the lane boxes, up to 512 wires, with
the arrival word and the request links.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 26 26

   * - Bus
     - Wires
     - From
     - Station
     - To
   * - ingress group g
     - 4 x 139
     - group launch register, ingress strip
     - ``u_ingress_station_g<g>``
     - arrival register, channel of tile g
   * - egress lane l
     - 4 x 129, merged tile by tile
     - lane output registers, tile channels
     - ``u_egress_station_l<l>``
     - egress output register, egress strip
   * - read requests
     - 4 x 13
     - read input register, north strip
     - ``u_request_station``
     - bank input registers, all four tiles
   * - handles
     - 4 x 42
     - grant stage and packet headers
     - none
     - handle output register, north strip

An ingress word is the valid bit, the two-bit bank within the group, the eight-bit row and the 128-bit cell. An
egress lane is the valid bit and the cell, a request lane is the valid bit, the bank and the row, and a handle is
the valid and last bits, bank, row, packet ID, cell index and output port.

Ingress groups
~~~~~~~~~~~~~~

Group 0's station stands in tile 0's channel. The stations of groups 1 to 3 stand together in tile 1's channel,
the first place past the keep-out where cells can go. The midpoint between the launch registers and tiles 1 to 3
lies inside the keep-out for every group, so this is the nearest legal place to it. All four stations stand at the
keep-out's height, groups 1, 2 and 3 stacked from north to south around its middle. The launch registers stand in
the ingress strip at the same height, so the launch hop of groups 1 to 3 runs straight east for about 185 um. The
station hop is at most 111 um (to tile 3).

The launch hop runs east on M6 over tile 0's macros and the keep-out, with M5 and M7 for the short vertical legs.
Over the keep-out the three groups take 417 of its 1,307 M6 tracks (32%), which leaves room for the allocator's and
ring's nets that cross it too. No repeater can stand inside the keep-out or on a macro, so the longest unbuffered
run is the 123 um from tile 0's channel to tile 1's.

Egress lanes
~~~~~~~~~~~~

Each lane's station stands in that lane's quarter of the egress strip, next to its output registers and pins
(lane 0 in the north quarter). A tile drives zero on a lane that it does not serve, and each tile ORs its own
lanes into those that come from the tile to its west. Only tile 3's lanes reach the station, so every tile boundary
carries 516 lane wires, where a merge at the station would bring all 2,064 of them across tile 3's east column, 80%
of its M6 tracks. Synthesis keeps each tile's merge inside the tile. Flattened, it joined the four tiles' lane
registers in one four-input gate beside the station, and the boundary between tiles 2 and 3 carried 1,548 lane
wires.

From tile 1 on, a lane crosses every macro column in its own quarter of the die's height, about 45.8 um and 660
M6 tracks, of which its 129 wires take a fifth. In each of tiles 1 to 3, the lane's output registers and merge
gates stand in a box in that quarter of the tile's channel. The box spans the channel less the macros' 2 um halo
(18 um) and is as tall as its cells need at the stations' density of 0.4, about 8.9 um. The boxes of lanes 0 and
3 stand at the middle of their quarters. Those of lanes 1 and 2 are centred on the heights of the keep-out's north
and south edges, where tile 0's lanes arrive along the strips, and still lie inside their quarters (lane 1 from
127.8 to 136.8 um, lane 2 from 46.0 to 55.0 um). In a first placement with every box at its quarter's middle, a
few of tile 0's lane 2 wires climbed over the keep-out on M6 to reach tile 1's box. The lane then hops east on M6
over two macro columns (33.4 um) from one tile's box to the next one's, and from tile 3's box to its station. No
lane climbs over the macros after tile 1.

On the first hop, from tile 0's strips into tile 1's channel, lanes 1 and 2 cross tile 1's west column in a band
about 9 um tall at the keep-out's edge. Lane 1's band (132.3 to about 141 um) reaches into lane 0's quarter, and
lane 2's (about 41 to 50.5 um) into lane 3's. Each band has about 140 M6 tracks for its 129 wires, and the tile 0
wires of lanes 0 and 3 cross in the 40 um beyond it, so the crossing holds. The bus-plan check holds the boxes and
the registers, and tile 0's guides to the strips, but it does not judge the band in which a wire crosses a column.

Tile 0's lanes, 516 wires, cannot share the keep-out's M6 with the ingress groups (Chuzhou-PBUF design review,
R4), so they pass the keep-out column in the strips above and below it, on M4 and M6, with M2 where the cells leave
it free. The lane output registers of lanes 0 and 1 stand in the east half of the north strip, between the
handle registers and the request station's column, and those of lanes 2 and 3 in the east half of the south strip,
where the ring node keeps the west half. Each pair thus starts on the side of its quarters and takes about 15% of
its strip's 1,700 horizontal tracks. These registers still belong to tile 0 for its clock, and their read words
cross tile 0's east column in the band of their strip, with the tile's handle and request wires, about 470 wires
on its 700 M6 tracks. The longest hop of the bus runs from tile 0's lane registers to tile 1's merge, about 60 um.
Tile 0's own merge has nothing to join, so its lane registers drive the lanes through inverters only, and no gate
with a constant input is left in it.

Read requests
~~~~~~~~~~~~~

The request station stands at the east end of the north strip, the point of it nearest the middle of the four
tiles. Its outputs fan out to the bank input registers of every tile, on M6 over the north macros and M5 or M7
down the channels. Tile 0 is about 140 um away and tile 3 about 150 um.

Handles
~~~~~~~

The handle output registers stand along the north edge above the keep-out, under their pins. The packet fields
come from the ingress strip and the bank and row from the grant stage beside the allocator. The handle bus has no
station, and its longest wire is the packet fields' run of about 140 um from the ingress strip.

Repeaters
---------

At the slow corner a flop of the smallest drive reaches its 46 fF capacitance limit at about 200 um of M6, and
the 320 ps slew limit with the estimate's margin comes well before that. Trial placements put a repeater every 70
to 90 um on the long hops. We allow a wire at most one repeater for every 60 um of its hop's length between the
registers, rounded up (2 more on a fan-out tree, for its levels), and plan on one every 100 um for the budget of a
bus. The length is the distance between the two registers along x and y. A pair of inverters counts as two
repeaters. A single inverter is left out, because synthesis places one wherever a register with an inverting
output feeds another. A merge gate or other logic on the way is not a repeater. On the egress lanes a repeater
counts once on each path from a tile's lane register that runs through it. The ingress launch registers and the
ingress stations are the strongest scan flop (SDFHx4), because from the smallest one repair stacked two buffers at
the flop on a few wires.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Bus
     - Planned repeaters per wire
     - Budget
   * - ingress
     - launch hop 2 (groups 1 to 3) or 1 (group 0), station hop 1 (groups 2 and 3, 2 to tile 3)
     - 1,400
   * - egress
     - one for each 60 um from a tile's lane register to the station (4 from tile 0, about 230 um), but the merge
       gate in every channel leaves nearly every path without one
     - 3,600
   * - read requests
     - input hop 1, two for each tile on the station hop, as a tree
     - 470
   * - handles
     - two from the ingress strip
     - 340

The budget of the requests counts each repeater of the fan-out tree once, and the others count the repeaters on
every wire's path. Hold buffers after the clock tree are not repeaters and are counted in the run records.

Check
-----

scripts/check_bus_plan.tcl reads the placed DEF and the global route's guides and fails when any of these does not
hold:

- each station has the planned number of registers (139 per ingress group, 52 for the requests, 129 per egress
  lane, not counting the station's own late reset register), all inside the place given above together with that
  late reset register, which the script derives afresh from the macros and the keep-out;
- the launch registers stand in the ingress strip at the keep-out's height, the handle output registers in the
  north strip, tile 0's lane output registers in the north strip for lanes 0 and 1 and in the south strip for
  lanes 2 and 3, and every other tile's lane output registers and merge gates in the tile's channel within the
  lane's quarter;
- no wire holds more repeaters than its hop's length allows, and no bus more than its budget;
- no guide crosses the keep-out below M6, at most 700 nets cross it on M6, and every east-west guide of tile 0's
  egress lanes in the keep-out column lies in the north or the south strip.

The layer rules are judged on the global route, so a layer that the detailed router changes later is not seen
here. The check was seen to fail on a copy of the placed DEF with ten registers of the lane 0 station moved into
tile 0's channel ("egress station 0: 10 registers outside"). Its lane rules were seen to fail on the placement of
commit e8f38a8, made before the lane boxes ("egress lane 1: 499 lane registers or merge gates stand outside their
tile's channel in the lane's quarter", and 47 paths over their repeater allowance). ``make
check-bus-plan-must-fail`` adds an M6 guide across the keep-out column to a tile 0 lane net of a copy of the placed
design, and the check must fail and name the net ("lane guide: _06588_ on M6 at y 60.8", run g25_bus_plan_scan). A
net that also carries a scan link, with an SI pin on it or behind repeaters whose loads are all SI pins, is judged
by its lane registers' place alone, since the chain runs where its order takes it.

Placed results
--------------

The placement of the full netlist (44,462 cells at synthesis, ``DEFER_DEPTH`` 3, a die of 365.0 x 182.8 um, run
closure_c2 with 8 threads) passes every rule above:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bus
     - Repeaters
     - Budget
     - Worst hop against its allowance
   * - ingress
     - 692
     - 1,400
     - within
   * - egress
     - 8
     - 3,600
     - within
   * - read requests
     - 192
     - 470
     - within
   * - handles
     - 168
     - 340
     - within

490 nets cross the keep-out on M6, of its 1,278 tracks, and the two east-west guides of tile 0's lanes in the
keep-out column lie in the strips. Before the lane boxes, the merge gates were left free because holding them low in
tile 1's channel had cost 120 ps of setup and a fifth of the die in routing overflow. That trial held the merges of
all four lanes to one place. Spread over four quarters, with each tile's merge kept whole by synthesis, the lanes
took their overflow out of the global route (from 92 to 22 gcell edges after the clock tree) and left sign-off
setup positive (runs lane_b1, lane_b3, closure_c1 and closure_c2).

The 1.25 GHz grade keeps this plan: its stations, lane boxes, layers and budgets are release 1.0's, and no
station or budget moves. On the grade's released placement (run signoff_rel6, ``make 1g25-check-layout``) every
rule holds. Release run signoff_rel5, on the same placement, failed it on one guide of the lane net ``_08096_``
on M6 over the keep-out column. That guide led to a scan hop that placement's repair had hung on the lane's
inverter through an inverter of its own, and the check then read a scan link only from an SI pin on the net itself
(run g25_bus_plan_scan). The repeaters stay within the budgets:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bus
     - Repeaters, 1.25 GHz grade
     - Release 1.0
     - Budget
   * - ingress
     - 604
     - 692
     - 1,400
   * - egress
     - 0
     - 8
     - 3,600
   * - read requests
     - 167
     - 192
     - 470
   * - handles
     - 168
     - 168
     - 340

531 of the grade's nets cross the keep-out on M6, of its 1,278 tracks.

Release 1.3, the grade laid out for power, keeps the stations, lane boxes, layers and bus budgets too. Its ingress
station and launch flops are SDFHx2, not SDFHx4, and behind the weaker flop repair put four repeaters on one launch
wire of group 2, 173 um long (run lp_p2), where the rule above allows three. Its ingress hops may therefore hold one
repeater more than the rule gives (``station_hop_extra_repeaters`` in its settings), and every other rule and budget
is the same. On its placement (``make 1g25-lp-check-layout``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bus
     - Repeaters, release 1.3
     - 1.25 GHz grade
     - Budget
   * - ingress
     - 667
     - 604
     - 1,400
   * - egress
     - 0
     - 0
     - 3,600
   * - read requests
     - 183
     - 167
     - 470
   * - handles
     - 168
     - 168
     - 340

538 of its nets cross the keep-out on M6, of its 1,278 tracks.
