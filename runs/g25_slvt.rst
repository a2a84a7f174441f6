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
