1.25 GHz grade: a scan hop on a tile 0 lane net
================================================

Release run signoff_rel5 (commit 751e712) failed ``check_bus_plan`` on the grade's placement with one guide:

.. code-block:: text

   lane guide: _08096_ on M6 at y 57.9, x 121.4 to 126.5
   ok: 531 nets cross the keep-out on M6, of 1278 tracks
   FAIL: 1 guides of tile 0's egress lanes cross the keep-out or leave the strips' horizontal layers

Cause
-----

The placed DEF (``build/1g25/pnr/place.def``) holds:

.. code-block:: text

   - _08096_ ( u_tile_1._11415_ A ) ( u_tile_0._10425_ Y ) ( rebuffer10988 A ) + USE SIGNAL ;
   - net10988 ( rebuffer10988 Y ) ( u_tile_1.g_bank\[1\].u_bank.forward\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
   - u_tile_0._02027_ ( u_tile_0._10425_ A ) ( u_tile_0.own_data\[376\]$_DFF_P_ QN ) ...

``u_tile_0._10425_`` (126.1, 49.7 um) inverts lane register ``own_data[376]`` toward tile 1's lane gate
``u_tile_1._11415_`` (184.8, 54.5 um). The first scan stitch, by location, runs the chain from ``own_data[376]`` in
the south strip to ``forward[0]`` of tile 1 in the north. Placement's setup repair then took the hop's polarity from
the lane's inverter and hung its SI on the inverter's output through an inverter of its own,
``rebuffer10988`` at (121.5, 132.8 um). The guide on M6 at y 57.9, just inside the keep-out's south edge at 50.5 um,
leads west from the lane's driver toward that inverter: it is the scan hop's way north, not the lane's way east. The
chains are stitched again after the clock tree, and the routed net ``_08096_`` has two pins.

The check judges a net that carries both a lane and a scan link by the lane registers' place alone, since the
chain runs wherever it must, but it found a scan link only where an SI pin sat on the net itself.

Fix
---

``scripts/check_bus_plan.tcl`` now also takes a load for a scan link where it is a repeater whose loads, through
more repeaters, are all SI pins. ``make check-bus-plan-must-fail`` (run by ``make 1g25-check-layout``) adds an M6
guide across the keep-out column, 10 um above its south edge, to a copy of the placed design's first two-pin net from
a tile 0 gate to a tile 1 lane gate, and the check must fail and name it.

On the grade's placement of commit 91b8a20's flow, the same placement as signoff_rel5's (the DEF and guides are
equal byte for byte):

.. code-block:: text

   ok: 531 nets cross the keep-out on M6, of 1278 tracks
   ok: tile 0's egress lanes pass the keep-out column in the north and south strips, 0 guides
   check_bus_plan: PASS

   added to the guides of _06588_: 119162 60490 124162 61060 M6
   lane guide: _06588_ on M6 at y 60.8, x 119.2 to 124.2
   FAIL: 1 guides of tile 0's egress lanes cross the keep-out or leave the strips' horizontal layers
   check_bus_plan: FAIL (1)

The placement and the flow are unchanged by this; only the check's reading of a scan link is.
