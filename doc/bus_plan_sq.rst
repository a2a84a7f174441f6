Chuzhou-PBUF square derivative bus plan
=======================================

The square derivative (release 1.4) has the same four long buses as the 2:1 block, with the same single station
on each of the ingress, request and egress buses, because the write and read latencies are fixed (Chuzhou-PBUF
plan, Write pipeline and Read pipeline). Its floorplan differs, so the stations, layers and budgets are planned
again here. The placement script ``flow/place_sq.tcl`` holds the stations to these places, the figures below are in
``flow/bus_plan_sq.tcl``, and ``scripts/check_bus_plan_sq.tcl`` measures the placed design against them
(``make sq-check-bus-plan``).

Floorplan figures
-----------------

The die is 258.3 x 258.1 um. All coordinates are die coordinates in um, as the floorplan script derives them
(Chuzhou-PBUF plan, Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - x
     - y
   * - south macro row, tiles 1 (west) and 2 (east)
     - 2.2 to 111.3, 147.0 to 256.1
     - 2.2 to 86.2
   * - north macro row, tiles 0 (west) and 3 (east)
     - 2.2 to 110.3, 147.0 to 256.1
     - 171.9 to 255.9
   * - middle band
     - whole width
     - 86.2 to 171.9
   * - monitor keep-out
     - 45.3 to 127.0
     - 88.0 to 170.1
   * - west band, the ingress unit
     - 2.2 to 45.3
     - 86.2 to 171.9
   * - east band, the allocator, handle, request and egress units
     - 127.0 to 256.1
     - 86.2 to 171.9
   * - north gap, queue manager
     - 110.3 to 147.0
     - 171.9 to 255.9
   * - south gap, ring, clocks, resets and scan
     - 111.3 to 147.0
     - 2.2 to 86.2

In this kit M2, M4 and M6 run east and west, M3, M5 and M7 north and south. The SRAMs block M1 to M4 and the
keep-out blocks M1 to M5, so an east-west wire crosses a macro row or the keep-out only on M6, and a north-south wire
crosses the keep-out only on M7.

.. list-table:: Tracks at the crossings that matter
   :header-rows: 1
   :widths: 40 12 14 34

   * - Crossing
     - Layer
     - Tracks
     - Budget
   * - over the keep-out (82.1 um tall)
     - M6
     - 1,282
     - 700 nets, no power straps below M7 there
   * - over one macro of a row (84 um tall)
     - M6
     - 1,229
     - 680 nets at each macro of each row, after the M6 straps
   * - the keep-out, north and south
     - M7
     - about 1,150
     - not budgeted, since only tile 0's lane registers cross it

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 26 24

   * - Bus
     - Wires
     - From
     - Station
     - To
   * - ingress group g
     - 4 x 139
     - launch register, west band at the keep-out's middle height
     - ``u_ingress_station_g<g>``, beside tile g's row
     - arrival register in tile g
   * - egress lane l
     - 4 x 129, merged tile by tile
     - lane output registers of tiles 0 to 3
     - ``u_egress_station_l<l>``, east edge, lane l's quarter of the middle band
     - egress output register at the pins
   * - read requests
     - 4 x 13
     - read input register, north gap
     - ``u_request_station``, east of the keep-out at its middle height
     - bank input registers of all four tiles
   * - handles
     - 4 x 42
     - grant stage and packet headers
     - none
     - handle output register, north gap under its pins

Ingress groups
~~~~~~~~~~~~~~

The launch registers stand in the west band at the keep-out's middle height. Groups 0 and 1 feed the west tiles
(tile 0 in the north row, tile 1 in the south row), so their stations stand in the west band at its north and south
ends, and their hops run straight up and down, under 70 um each. Groups 2 and 3 feed the east tiles. Their stations
stand just east of the keep-out, group 3's at the band's north end and group 2's at its south end, so each group
crosses the keep-out straight east on M6 (120 to 170 um, launch to station) and then turns to its tile's channels
(under 90 um). With the control wires that cross with them, they take about 450 of the keep-out's 1,282 M6 tracks.

Egress lanes
~~~~~~~~~~~~

Each tile ORs its own lanes onto those of the tile before it, and tile 3 feeds the stations. In the 2:1 block the
merge is spread along the tiles. Here the lane output registers and merge gates of all four tiles stand together in
the east band, between the keep-out's east edge and the egress stations, the point nearest the four tiles' SRAMs.
Each tile's read words, the four banks' read data and lane selects, travel there from the tile's channels in the
read stage, through the lane mux into the lane register: from the west tiles over the keep-out or the macro rows
on M6, from the east tiles along the band. The merged lanes then hop east to their stations, about 110 um. Each
station stands in its lane's quarter of the middle band next to its pins. Placement found this arrangement unasked,
and the read stage has at least 129 ps of slack at SS on the routed layout (run sq_candidate_b).

Read requests
~~~~~~~~~~~~~

The request station stands east of the keep-out at its middle height, the point nearest all four tiles. Its outputs
fan out to every tile's bank input registers, 20 to 135 um away, over the keep-out on M6 to the west tiles and down
the east band to the east tiles. No region holds the read input registers, and placement puts them 20 to 90 um from
the station, between it and their pins.

Handles
~~~~~~~

The handle output registers stand in the north gap under their pins. The bank and row come from the grant stage in
the east band, the packet fields from the ingress unit in the west band over the keep-out on M6, both under 90 um.

Repeaters
---------

The rule is the 2:1 plan's: a wire may hold one repeater for each 60 um of its hop's length between the registers,
rounded up, two more on a fan-out tree, and one more on the ingress launch and station hops, whose flops are
release 1.3's SDFHx2. A bus's budget plans on one repeater every 100 um. The figures stand as in the 2:1 plan, since
no hop here is longer than there.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bus
     - Budget
     - Basis
   * - ingress
     - 1,400
     - 4 x 139 wires, launch and station hops
   * - read requests
     - 470
     - 52 wires, one on the input hop and two on each tile's tree
   * - egress
     - 3,600
     - 4 x 129 wires, each tile's path to the station
   * - handles
     - 340
     - 168 wires, each with its port buffer and one repeater

The placed design against the plan is in the hand-off view ``bus_plan_placed.txt``, built from the check's log.
