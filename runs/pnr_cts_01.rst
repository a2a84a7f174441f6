Clock tree: SRAM clocks on the register tree
=============================================

The clock tree stage builds the ``clk`` and ``ring_clk`` trees on the placed design, hangs each SRAM's clock pin
on its tile's branch, reads the constraints again so that the port budgets count from the registers' mean arrival,
and repairs setup and hold in both modes at the slow and fast corners. The runs below use the netlist of RTL commit
4d548f5 (42,245 cells at ``DEFER_DEPTH`` 3) unless a paragraph says otherwise. Arrivals are at SS on placement
estimates.

Trees
-----

The tree builder gives ``clk`` one tree of 15,900 sinks from the south pin and ``ring_clk`` a two-level tree in the
south strip. The 64 clock gates are balanced with the free branches.

.. code-block:: text

   Clock net "clk"       Latency 310.0 - 362.9 ps, skew 52.9 ps, largest slew at a register 70.4 ps
   Clock net "ring_clk"  Latency 82.6 - 83.8 ps, skew 1.3 ps, largest slew at a register 22.4 ps

Port registers on all four edges lie within 16 ps of the mean arrival, where the limit is 30 ps.

SRAM clocks
-----------

The SRAMs are taken off ``clk`` before the tree is built, so the builder does not give them a macro tree of their
own, and each is hung afterwards on a net of its tile's branch through a buffer of its own. The first attempt put
that buffer beside the driver of the chosen net. It then drove up to 80 um of wire into the SRAM's 25 fF clock
pin, 64 ps of wire delay, and the SRAMs came out between 8 ps late and 64 ps early. The late ones missed hold at
their inputs at FF (on the netlist of RTL commit ba9cdc1):

.. code-block:: text

   u_tile_2.g_bank[1].u_bank.u_sram.macro/addr_in[6]   -35.8 ps (hold, func_fast)
       sram_clock_buffer_9/Y -> macro/clk   64.2 ps

The buffer now stands at the SRAM's pin, and the net is chosen by a delay from its driver that is fitted over all
SRAMs after each round (the buffer's own delay plus a term in the square of the distance). With nets up to 50 um
away, one SRAM of tile 1 found no net early enough and came out 17.6 ps late. The reach is now 120 um. The nets of
the branch lie about 25 ps apart, so two SRAMs still led by 51 to 52 ps after the buffer's size was chosen. Those
move their buffer toward the tap's driver, in four halving steps, which lengthens the wire that the buffer drives.

.. list-table:: SRAM lead over the mean of its tile's registers (ps, target 40 +- 10)
   :header-rows: 1

   * - Method
     - Least
     - Most
     - Outside the window
   * - buffer at the tap's driver (RTL ba9cdc1)
     - -7.6
     - 63.7
     - 7 of 16
   * - buffer at the pin, nets within 50 um
     - -17.6
     - 50.6
     - 3 of 16
   * - fitted choice over 120 um, sized buffer
     - 34.2
     - 52.1
     - 2 of 16
   * - with the trim by place (commit f35f496)
     - 34.2
     - 43.9
     - none

Hold
----

Right after the tree, hold misses by up to 39 ps at FF on about 3,000 endpoints. Two causes make nearly all of it.
An input's minimum delay of 0 counts from the reference register's early arrival, while the capturing register is
timed late, and the timer gives no reconvergence credit between the two clock paths. With 5% OCV on a 330 ps tree
that alone costs about 35 ps at every ingress and queue-manager input:

.. code-block:: text

   clock network to u_ingress_station_g0.out_data[0] (reference, early)   175.2 ps
   clock network to u_ingress.port_data[119] (capture, late)              212.3 ps
   slack                                                                  -38.6 ps (func_fast)

The other cause is the scan chains. A chain's QN to SI hop has no logic, and where it crosses from a free branch
to a gated one the capture side is 20 ps later. These misses are real in the shift mode, which the stage now times
beside the functional one.

Repair adds 8,710 hold buffers at a 2 ps margin (9,065 at 5 ps), 21% of the cell count. Setup after the repair is
+41 ps on placement estimates.

Open
----

The leads above rest on placement estimates. On the extracted wires of the routed block (commit 842ef08) they span
31.8 to 56.5 ps, and the SRAM of tile 1, bank 2, misses the window, because the wire that its buffer drives came
out faster once routed on the upper layers. The routed figures are in the route record.

The hold buffers at the inputs are the cost of the port budgets' reference. Holding the input port registers about
20 ps ahead of the mean, within the 30 ps that sign-off allows, would save most of them and was not tried. The
``scan_en`` tree is the one that placement's repair built (776 buffers, up to 20 levels). Its slew is only judged
at the ECO stage, because ``scan_en`` is a constant in both modes.
