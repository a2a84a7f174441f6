1.25 GHz grade: release 1.1 at 0.8 ns on release 1.0's flow
===========================================================

This run lays out release 1.1's RTL (4e9d9f4 with the ECO 1 patch) at the grade's 0.8 ns with release 1.0's
flow and threshold-voltage settings, so repair has LVT and RVT cells and no SLVT. It shows what the shorter cycle
takes before the grade's own settings do anything.

We ran ``make 1g25-place`` and ``make 1g25-stage-cts`` with ``G25_DIR=build/1g25_baseline G25_SETTINGS=``, so the
grade's constraints were used with the base settings alone. The stage inputs record ``THREADS=4`` and the flow
scripts of commit 44e4463, whose settings are those of 54232e2. Its SLVT budget step runs only when the grade's
settings set a share, and here they set none. The class tables come from ``make 1g25-paths`` with
``PATHS_SLACK=400`` at the placement and clock tree stages. All figures are at the slow corner in the functional
mode. Placement has ideal clocks, and the clock tree stage propagated clocks on placement parasitics.

Results
-------

Synthesis gave 44,827 cells, 15,945 of them registers, with a worst slack of -22.5 ps and -323.5 ps in total on
ideal clocks and fan-out wires. After placement and its repair every endpoint met, worst +28.7 ps.

After the clock tree and its repair the block missed by 43.2 ps, with -7,306.9 ps in total over 523 endpoints,
every one of them an SRAM input. Hold met at FF (+2.73 ps) with 2,866 hold buffers, and the design took
32,403 um2 (50%).

.. code-block:: text

   worst slack max -43.23
   tns max -7306.88
   worst slack min 2.73

The worst path starts at a row tag of deferral entry 2 in tile 1, bank 0, whose clock comes through the entry's
clock gate. It runs through the pending-write compare and a select that fans out over four repeaters to the data
mux in front of ``wd_in``, 627 ps of logic after the clock to output:

.. code-block:: text

                        371.10  371.10   clock network delay (propagated)
                 30.80    0.00  371.10 ^ u_tile_1.g_bank[0].u_bank.g_entry[2].stored_row[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1    1.19   28.88   65.86  436.96 v u_tile_1.g_bank[0].u_bank.g_entry[2].stored_row[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3    1.55   15.40   30.69  585.92 v u_tile_1._09717_/Y (AND5x2_ASAP7_75t_L)
     1    9.03   26.69   40.39  736.07 v u_tile_1._09750_/Y (OR2x6_ASAP7_75t_L)
     1    9.69   31.55   24.54  760.61 ^ rebuffer7413/Y (INVx6_ASAP7_75t_L)
     2   11.72   23.82   21.11  781.72 v rebuffer7612/Y (INVx8_ASAP7_75t_L)
     6   12.24   32.41   40.38  822.10 v rebuffer10941/Y (BUFx5_ASAP7_75t_L)
     9   13.47   28.19   42.15  864.25 v rebuffer10721/Y (BUFx6f_ASAP7_75t_L)
     1   19.35  133.44   81.12 1032.34 ^ u_tile_1._10099_/Y (AO32x2_ASAP7_75t_L)
                119.52   31.43 1063.77 ^ u_tile_1.g_bank[0].u_bank.u_sram.macro/wd_in[115] (fakeram_256x128)
                        287.11 1087.11   clock network delay (propagated)
                        -27.00 1060.11   clock uncertainty
                         10.43 1070.54   clock reconvergence pessimism
                        -50.00 1020.54   library setup time
                                -43.23   slack (VIOLATED)

The entry's clock arrives 84 ps after the SRAM's with the derates, 44 ps more than the 40 ps lead. Late launch is
not the whole story, though. The read row register of tile 2, bank 2, which has no clock gate and is clocked 67 ps
after its SRAM, misses by 38.8 ps through the same compare (to ``wd_in[22]``). The compare only matters when the
bank reads, and then the SRAM takes no write data, but the path is timed all the same.

.. list-table:: Worst slack by class (ps)
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
   * - clock gating
     - +260.3
     - +70.9
   * - SRAM read
     - +112.8
     - +89.5
   * - SRAM input
     - +28.7
     - -43.2
   * - queue-manager input
     - +58.0
     - +2.9
   * - ingress input
     - +75.3
     - +37.8
   * - port output
     - +64.6
     - +38.0 (``qm_free_ready[15]``)
   * - scan output
     - +192.6
     - +194.0
   * - bank-choice loop
     - +116.7
     - +75.8
   * - grant
     - +113.1
     - +54.7
   * - ingress station
     - +344.7
     - +298.7
   * - request station
     - +240.7
     - +258.2
   * - egress station
     - +158.1
     - +140.2
   * - egress lane
     - +159.1
     - +158.9
   * - other
     - +82.2
     - +10.2 (core reset fan-out)

Class grant holds every path from the allocator to a register outside it, so the ready branch into
``ing_ready``'s register is among its +54.7 ps. Branch paths that start at the banks-read register fall in class
other. With the propagated clock every class but the request station and the scan outputs lost slack, from
0.2 ps (egress lane) to 189 ps (clock gating), and the SRAM input class is the only one that misses.

Failed or not checked
---------------------

Setup fails at the clock tree stage, so the run was not routed. The 523 failing endpoints are counted on placement
parasitics, not extracted wires. Neither ``make check-vt`` nor ``make check-clock`` was run, and the SRAM leads
were not measured.
