Static IR drop from signoff_rel1 to signoff_rel3
================================================

Sign-off's static IR drop rose from 1.19% (7.5 mV) in run signoff_rel1 to 1.49% (9.4 mV) in run signoff_rel3,
against the specification's 3%. Runs ir_rel1 and ir_rel3 repeat sign-off's power and IR checks on those two layouts,
and ``scripts/ir_map.py`` lays the voltage of every instance over the floorplan, with the power of each instance
and the supply straps near the worst points.

The worst drop sits at the same place in both layouts, and the grid there is the same. The cause is the current
drawn there: commit ab4f993 gave the 552 ingress launch registers and the ingress station registers the strongest
scan flop (SDFHx4 instead of SDFHx1), and the clock tree now drives the launch registers through two large leaf
buffers that abut at the top edge of their box. The grid is not the cause.

Runs
----

ir_rel1 is the layout of commit 28487d6 (RTL 4d548f5), rebuilt in a clean worktree with ``make final THREADS=4``
(19 minutes). Run signoff_rel1 kept no outputs and was laid out with 8 threads, so the two layouts could not be
compared DEF for DEF. The rebuilt one has the figures of signoff_rel1: 64,957 placed cells, 123.6 mW, and
1.1903% (7.5 mV). Its ECO also left tile 1's bank 2 at the 56.5 ps SRAM lead that signoff_rel1's clock check
reported. ir_rel3 takes copies of run signoff_rel3's synthesis and layout products (commit b136068, RTL 4e9d9f4), and
its power and voltage files are byte for byte those of signoff_rel3. Both ran sign-off 1.6d as
``signoff run signoff/pbuf.toml --only power,ir -j 4`` in their own output folders.

.. code-block:: text

   ir_rel1  drop/VDD 1.1903 % (at most 3), 7.5 mV at rebuffer4120 (21.465, 105.03)
            drop/VSS 1.1273 % (at most 3), 7.1 mV at load_slew11403 (21.465, 105.3)
   ir_rel3  drop/VDD 1.4884 % (at most 3), 9.38 mV at _19108_ (21.357, 108.27)
            drop/VSS 1.4673 % (at most 3), 9.24 mV at clkbuf_leaf_135_clk (21.384, 108.54)
   both     note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 51 pin shapes on M9

Where the worst drop sits
-------------------------

In both runs the worst node is on M1 in the ingress strip, at x = 21.4 um, about 1 um above the top edge of the
launch register box (x 2.16 to 22.14 um). The box grew from 25.4 to 31.3 um in height with the larger flops, and the
worst point moved 3.2 um north with its top edge. Sign-off names a small cell at the worst node (rebuffer4120,
_19108_), but the current there comes from the launch registers' clock leaf buffers beside it:

.. code-block:: text

   ir_rel1  largest cells within 2.70 um (uW): clkbuf_leaf_40_clk BUFx12f_ASAP7_75t_L 19.5,
            u_ingress.port_data[133]$_DFF_P_ SDFHx1_ASAP7_75t_L 3.1, rebuffer4573 BUFx10_ASAP7_75t_R 3.1, ...
   ir_rel3  largest cells within 2.70 um (uW): clkbuf_leaf_135_clk BUFx16f_ASAP7_75t_L 25.1,
            clkbuf_leaf_129_clk BUFx12f_ASAP7_75t_L 15.6,
            u_ingress.group_word[542]$_DFF_P_ SDFHx4_ASAP7_75t_L 4.1, ...

In ir_rel1, one BUFx12f clocks 52 flops, 48 of them launch registers (SDFHx1). In ir_rel3, a BUFx16f (42 launch
registers in SDFHx4 and 10 other flops) and a BUFx12f (27 launch registers) stand side by side on the same row and
draw 40.7 uW within 1.1 um. The launch registers beside them, 1 to 2 um away, see 6.6 to 6.9 mV.

The VDD net is fed over its whole M9 straps. The nearest one is at x = 10.76 um, 9.8 to 9.9 um west of the point
in both runs, and the next one (x = 32.36 um) stands over tile 0's west SRAM column. The point lies near the middle
of a mesh cell, between the VDD M7 straps at x = 16.66 and 27.46 um and the M6 straps at y = 101.74 and 112.54 um.
The nearest of the chip's VDD bumps, which the grid stage lists but sign-off does not use, is at (10.76, 104.40),
10.7 um (ir_rel1) and 11.3 um (ir_rel3) away.

ir_rel3 has a second spot of nearly the same depth in tile 1's channel: 9.33 mV at clkbuf_leaf_7_clk (199.42,
77.49), at the south-east corner of ingress station 3's box. Three leaf buffers (BUFx16f, BUFx12f and BUFx8, 53 uW)
stand within 2.7 um of it, just below the box. The same point had 5.75 mV in ir_rel1, where the worst of that
channel was 6.23 mV.

What moved it
-------------

Commit ab4f993 swapped the 552 launch registers and the ingress station registers to SDFHx4, because from the
smallest flop repair stacked buffers on the long ingress hops (run lane_b3). The clock pin of SDFHx4 takes
0.604 fF at SS against 0.462 fF for SDFHx1, so the tree drives the boxes through larger leaf buffers (712 leaf
buffers in the block against 657), and at the worst point through two that abut. In the 5.4 um square around the
worst point the cell power rose from 120 to 155 uW (+30%), and the drop from 7.50 to 9.38 mV (+25%). The 21.6 um
window around the point did not gain power (1.03 mW in ir_rel1, 0.93 mW in ir_rel3), and its mean drop fell from
4.96 to 4.45 mV, so the rise is local to the leaf buffers and the box under them.

The SRAMs did not move it. Each SRAM draws 5.18 to 5.25 mW in both runs (the specified 2 mW included), the SRAM
columns' drops changed by 0.2 mV at most, and the nearest column (tile 0 west) is at 4.9 mV in both.

.. list-table:: Worst point and its surroundings
   :header-rows: 1

   * - Figure
     - ir_rel1 (28487d6)
     - ir_rel3 (b136068)
   * - static drop VDD, VSS
     - 7.50 mV (1.190%), 7.10 mV
     - 9.38 mV (1.488%), 9.24 mV
   * - worst VDD node
     - (21.465, 105.030) M1, ingress strip
     - (21.357, 108.270) M1, ingress strip
   * - leaf buffers at the node
     - 1 BUFx12f, 19.5 uW
     - BUFx16f and BUFx12f, 40.7 uW
   * - cell power in the 5.4 um square around the node
     - 120 uW
     - 155 uW
   * - launch registers
     - 552 SDFHx1
     - 552 SDFHx4
   * - launch box: cells with power, mW, W/mm2
     - 660, 1.51, 2.99
     - 563, 2.28, 3.64
   * - launch box drop, worst and mean
     - 6.36, 4.76 mV
     - 6.95, 5.23 mV
   * - ingress stations, mW in all four
     - 1.30
     - 2.38
   * - u_ingress, which holds the launch registers, mW
     - 3.01
     - 3.86
   * - leaf clock buffers, mW
     - 3.51
     - 3.64
   * - power: total, SRAMs, cells
     - 123.65, 83.36, 40.29 mW
     - 125.12, 83.46, 41.66 mW
   * - sequential, clock power
     - 15.80, 4.39 mW
     - 17.63, 4.58 mW
   * - VDD straps in the 21.6 um square around the node
     - M5 8, M6 2, M7 2, M8 1, M9 2
     - the same straps at the same places, M8 2 as the square moved north
   * - nearest VDD feed, M9 strap
     - x = 10.76 um, 9.9 um away
     - x = 10.76 um, 9.8 um away

Drop by region
--------------

Figures are VDD. Cells are counted where the solver reports their supply node, and power density is cell power
over the area of the region (at 0.63 V, 1 W/mm2 is 1.6 A/mm2). Ranges cover the four stations or the twelve lane
boxes. ir_rel1 had no lane boxes in tiles 1 to 3 and kept tile 0's lane registers in one south box.

.. list-table::
   :header-rows: 1

   * - Region
     - ir_rel1 W/mm2
     - ir_rel1 worst / mean (mV)
     - ir_rel3 W/mm2
     - ir_rel3 worst / mean (mV)
   * - launch register box
     - 2.99
     - 6.36 / 4.76
     - 3.64
     - 6.95 / 5.23
   * - ingress station 0 (tile 0 channel)
     - 2.93
     - 6.59 / 5.45
     - 3.27
     - 6.66 / 5.40
   * - ingress stations 1 to 3 (tile 1 channel)
     - 2.70 to 3.84
     - 5.18 to 5.29 / 4.55 to 4.86
     - 3.43 to 5.19
     - 7.02 to 7.24 / 5.83 to 6.04
   * - request station
     - 3.00
     - 3.56 / 2.72
     - 2.48
     - 3.44 / 2.69
   * - handle registers
     - 1.62
     - 4.95 / 4.22
     - 1.75
     - 5.02 / 4.04
   * - egress stations
     - 2.11 to 2.23
     - 2.52 to 3.14
     - 2.10 to 2.19
     - 2.61 to 3.23
   * - lane boxes, tiles 1 to 3
     - n/a
     - n/a
     - 2.36 to 2.69
     - 4.15 to 5.71
   * - tile 0 lane registers
     - 0.67
     - 3.63 / 1.22
     - 0.28 (south), 0.64 (north)
     - 2.10 / 0.85, 4.36 / 2.15
   * - SRAM columns (mW a column, drop at the SRAMs)
     - 10.37 to 10.45
     - 4.74 to 5.97
     - 10.39 to 10.48
     - 4.81 to 6.01
   * - tile 0, 1, 2, 3 (worst)
     - 0.53, 0.67, 0.61, 0.61
     - 7.33, 6.93, 7.21, 6.31
     - 0.56, 0.77, 0.58, 0.54
     - 7.69, 9.33, 5.77, 5.45
   * - ingress strip
     - 1.41
     - 7.50 / 2.40
     - 1.65
     - 9.38 / 2.67
   * - egress strip
     - 0.80
     - 4.57 / 1.64
     - 0.77
     - 3.64 / 1.55
   * - north strip, south strip (worst)
     - 0.92, 0.61
     - 5.28, 3.63
     - 1.17, 0.48
     - 5.02, 2.54

The densest 10.8 um squares are not the deepest. In ir_rel3 the densest (6.58 W/mm2, in tile 0's channel beside
ingress station 0) reaches 7.69 mV. Both deep points of ir_rel3 lie at clusters of large leaf buffers, 9.8 um and
4.9 um from the nearest VDD M9 strap, so the peak follows the current of a few cells more than the density of a
region.

The grid
--------

``flow/pdn.tcl`` and the grid's settings are the same at 28487d6 and b136068, and sign-off fed both layouts over the
same 51 M9 pin shapes. In the 21.6 um square around each run's worst point, the VDD and VSS straps on M5 to M9 and
the grid's vias stand at the same places in both layouts. Only the SRAM grid's own M5 straps in tiles 1 to 3
moved, by 0.27 um, with the macros in the outline fixed at RTL freeze. The rise therefore does not lie in the grid.

No grid change is recommended for the next full layout on this evidence: the worst drop is half of the
specification's 3%, and it follows the current of a few leaf buffers. If more margin is wanted there, the place to
act is the clock tree at the SDFHx4 boxes, so that large leaf buffers do not abut at a box's edge. That has not been
tried. Release 1.1 is a metal-only ECO on the frozen layout of release 1.0, so nothing was changed for it.

The flow's own estimate at placement, fed at the bump points and taken before the clock tree, rose as well, from
1.88% (11.8 mV) at 28487d6 to 2.05% (12.9 mV) at b136068 (``place.log`` of each build).

What was run and read
---------------------

* ``make final THREADS=4`` at commit 28487d6 into its own build folder, then ``signoff run signoff/pbuf.toml
  --only power,ir -j 4`` at 28487d6 and at b136068, each with its own ``--out``.
* ``scripts/ir_map.py`` on each run's ``final.def``, ``power/instances.tsv``, ``ir/VDD.voltage.csv``,
  ``ir/VSS.voltage.csv`` and ``ir/VDD.current.csv``, with the bump points of the 28487d6 grid stage
  (``power_sources.txt``), which holds the same M9 straps. The script was seen to exit with status 1 on a missing
  voltage file, a line it could not parse, a truncated voltage file and a file that is not a DEF.
* The floorplan, placement and ECO logs of both builds, the diff of ``flow/`` from 28487d6 to b136068, and the
  clock nets of the leaf buffers at the worst points in each ``final.def``.

What went unchecked
-------------------

Only the power and IR checks ran on the rebuilt 28487d6 layout. The cause was not confirmed by a layout of the
b136068 flow with SDFHx1 launch registers, because the layout scripts were not to be changed, and no change to the
clock tree at the boxes was tried. Dynamic drop and current density are not judged: sign-off's largest segment
currents (0.078 mA on the M2 to M3 via stack at (197.89, 77.49) in ir_rel3) are listed by the script only. Power and
IR drop rest on the SRAM's typical-only view and the specified 2 mW for each SRAM, so both are estimates.
