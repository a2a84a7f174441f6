1.25 GHz grade: SLVT repair to the clock tree
=============================================

Run g25_baseline laid out release 1.1 at 0.8 ns with release 1.0's settings and missed by 43.2 ps at the clock
tree stage. This run, the grade's first attempt, gives repair the SLVT cells and reaches the clock tree stage with
every endpoint met. This record covers placement and the clock tree stage.

Cause
-----

Every failing endpoint of the baseline was an SRAM input, 523 of them. The paths run from the pending-write
compare through the entry mux that the drain and the copy share, about 627 ps of logic after the clock to output
on the worst one. Their launching registers are clocked well after the SRAM, 84 ps for a deferral entry behind its
clock gate and 67 ps for a bank's read row register, with the derates. On LVT cells alone repair could not bring
that logic under what the cycle leaves.

Fix
---

The grade's settings (``flow/settings_1g25.tcl``) let repair take SLVT cells, up to 25% of the logic cells, which
leaves room under the 28% limit for the later stages' repairs. After each repair ``flow/vt.tcl`` counts the SLVT
cells over the same cells as ``make check-vt`` and, past the budget, puts those with the most setup slack back on
their LVT twins. Neither stage came near the budget, so no cell went back.

We ran ``make 1g25-place`` and ``make 1g25-stage-cts`` into ``build/1g25`` on the same synthesized netlist as the
baseline (the synthesis inputs are identical). The stage inputs record ``THREADS=8`` for placement and
``THREADS=4`` for the clock tree stage. The class table comes from ``make 1g25-paths`` with ``PATHS_SLACK=60``.

.. code-block:: text

   vt: 2893 SLVT of 52329 logic cells (5.5%), budget 13082          (placement)
   vt: 3331 SLVT of 55405 logic cells (6.0%), budget 13851          (clock tree)
   worst slack max 0.11
   worst slack min 2.49
   tns max 0.00

Results
-------

.. list-table:: Clock tree stage, slow corner, functional mode, placement parasitics
   :header-rows: 1

   * - Figure
     - g25_baseline
     - g25_slvt
   * - worst setup slack after placement (ideal clocks)
     - +28.7 ps
     - +57.1 ps
   * - worst setup slack after the clock tree
     - -43.2 ps
     - +0.11 ps
   * - TNS
     - -7,306.9 ps
     - 0
   * - failing endpoints
     - 523
     - 0
   * - SLVT cells
     - 0
     - 3,331 of 55,405 (6.0%)
   * - hold buffers
     - 2,866
     - 2,245
   * - worst hold slack (FF)
     - +2.73 ps
     - +2.49 ps
   * - area after the clock tree
     - 32,403 um2
     - 32,371 um2

Three classes have less than 60 ps, and the rest, the ready branch into ``ing_ready``'s register included, have
more:

.. code-block:: text

   class                    worst        tns   ends  worst path
   SRAM input                 5.0        0.0    354  u_tile_1.g_bank[2].u_bank.read_row[5]$_DFF_P_/QN -> u_tile_1.g_bank[2].u_bank.u_sram.macro/wd_in[33]
   queue-manager input       12.1        0.0    301  qm_rd_bank[12] -> u_rdreq.bank_read[14]$_DFF_P_/D
   port output               39.4        0.0     12  u_alloc.g_fifo[15].u_fifo.offer_ready$_SDFF_PP0_/QN -> qm_free_ready[15]

The SRAM input class went from -43.2 ps to +5.0 ps, and its worst path now starts at a read row register, not at a
gated entry. The hold-buffer count fell by 621, although faster cells would be expected to need more of them. We
have not counted hold buffers by class and have no explanation yet.

Failed or not checked
---------------------

The stage's own report puts the queue-manager inputs lowest, at +0.11 ps (``qm_rd_bank[12]`` to
``u_rdreq.bank_read[14]``, with two hold buffers on the path), where ``make paths`` gives the class +12.1 ps on the
same database. We have not traced the 12 ps between the two, and either way the margin is thin to take into
routing. Neither
``make check-vt`` nor ``make check-clock`` was run on this database, so the SRAM leads and the port registers'
spread at this stage are not known.

Routed
------

The same settings were taken through routing, the ECO stage, fill and GDS (``make 1g25``), and sign-off timed the
final layout (``signoff run signoff/pbuf_1g25.toml --only slack,electrical,clocks``, out folder
``build/signoff/g25_a1``). A second build of the same settings at 8 threads in every stage
(``build/1g25_off``) gave a final DEF equal to this one, so the thread count of the clock tree stage above did not
change the layout.

.. code-block:: text

   vt: 2273 SLVT of 58344 logic cells (3.9%), budget 14586          (ECO stage)
   eco: done, 0 slew and 0 load misses
   worst slack max 0.08
   worst slack min 1.97
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

The slack check passed, but with nothing to spare. The worst setup path at SS is an input of the queue manager
whose register sits behind five hold buffers:

.. code-block:: text

   Startpoint: qm_rd_row[22] (input port clocked by clk)
   Endpoint: u_rdreq.read_row[22]$_DFF_P_
        0.4850    0.8394 v input external delay
        0.0372    0.8786 v input8953/Y (BUFx2_ASAP7_75t_R)
        0.0343    0.9129 v hold14837/Y (BUFx2_ASAP7_75t_R)
        0.0391    0.9520 v hold14838/Y (BUFx4_ASAP7_75t_R)
        0.0408    0.9928 v hold19312/Y (BUFx4_ASAP7_75t_R)
        0.0411    1.0338 v hold19313/Y (BUFx4_ASAP7_75t_R)
        0.0306    1.0644 v hold21986/Y (BUFx2_ASAP7_75t_R)
                  0.0005   slack (MET)

.. list-table:: Sign-off timing of the final layout (build/signoff/g25_a1)
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func SS
     - +0.5 ps
     - +29.1 ps
   * - func TT
     - +93.0 ps
     - +15.5 ps
   * - func FF
     - +139.9 ps
     - +6.1 ps
   * - shift SS
     - +156.6 ps
     - +15.4 ps
   * - shift FF
     - +402.6 ps
     - +3.5 ps

Repair on the global routes padded hold at 604 endpoints, and the routed netlist holds 5,186 hold buffers against
2,245 after the clock tree (release 1.1 has 3,210). The input ports' registers take most of them, and on the
queue manager's inputs the padding uses the setup margin that the shorter cycle left. Run g25_port_clocks takes
this on at the clock tree.
