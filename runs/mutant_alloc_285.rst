Mutant at pbuf_alloc.sv line 285: the idle choice of group 1
=============================================================

Sign-off's mutation check left one survivor in runs signoff_first and signoff_rel3. The RTL and bench of run
signoff_rel3 (commit b136068) are unchanged in commit 421a5dd. The survivor is mutant 17 of the default draw, which
holds the OR over the earlier idle candidates at 0 in ``u_alloc.g_choice[1].chosen_idle`` (``rtl/pbuf_alloc.sv``
line 285). In the mutated netlist of run signoff_rel3 (``mutants/mutated.v``) the mutant's select bit feeds the
term that enters ``choice_idle`` as ``{2{chosen}}``, so the mutant sits in member 3, which is bank 7.

What the check runs
-------------------

A mutant counts as caught when a run fails or hangs, so a survivor has passed all twelve bench runs of
``design.json``. Each run takes its plusargs from there with ``+period_ns=0.888``, ``+verilator+seed+1`` and
``+verilator+rand+reset+1``, under a CPU limit of 13 s. The ``.cmd`` file of mutant 17 repeats its last run,
``test=workload,seed=1``. We repeated all twelve on the mutated netlist of run signoff_rel3 with the check's
options, and every one ended in BENCH PASS, in about 2 s of wall time together.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Runs (bench seed)
     - Simulated
   * - workload (1)
     - 16 us
   * - ring (7)
     - 4 us
   * - findings (9), partial_load (10)
     - 3 us
   * - block (2), reset_packet (3), ring_reset (5), reuse (8), short_reset (12)
     - 2 us
   * - reset_edge (4), core_reset (6), test_mode (11)
     - 1 us

Cause
-----

With the OR stuck at 0, ``chosen_idle[3]`` follows ``candidates_idle[3]`` alone. When bank 7 is sure and another
bank of group 1 comes first in the search order, both are marked chosen. The choice is the OR of the chosen member
numbers, and 3 ORed with any member is 3, so the reservation goes to bank 7. Bank 7 is sure at that point, so every
write stays legal: it has a row, its deferral queue has room and it is not masked. Only the idle path changes
(a cycle in which the group's owner takes no cell), which is why the full-load runs barely move.

The run partial_load was added for this mutant in commit 5de9e09 on the expectation that two chosen banks would put
a cell in a masked bank. That can happen with the same fault in member 1 or 2, where the OR with another member can
give member 3, which may not be sure. In member 3 it cannot. The bench checks that each write is legal, and the
latencies and data, but never which sure bank was taken, so it saw nothing. The mutant is not equivalent, because
the handles name other banks (table below). Sign-off's own proof of it (``proofs/proof17.log``) is empty, an
undecided proof, and the mutant stayed a survivor.

Cells per bank of group 1 in run partial_load (seed 10, ``+verilator+rand+reset+1``):

.. list-table::
   :header-rows: 1

   * - Design
     - Bank 4
     - Bank 5
     - Bank 6
     - Bank 7
     - Share of bank 7
   * - RTL
     - 365
     - 342
     - 412
     - 431
     - 27.8%
   * - mutant 17
     - 256
     - 237
     - 293
     - 750
     - 48.8%

Fix
---

``test_partial_load`` now counts the cells that each bank takes over the run and fails when a bank has more than
3/8 of its group's cells. Every position in a group is blocked for the same time, so each bank should take near a
quarter. 3/8 is the largest chance that the search gives any bank when three are sure (Chuzhou-PBUF plan,
Reservations two cycles ahead). On the RTL the largest share in run partial_load is 29.4% (bank 11, 455 of 1550).
Over eight simulator seeds with ``+verilator+rand+reset+2`` the RTL gave two outcomes, both passing, and the mutant
always gave 750 cells in bank 7. The change is local to the task, and no run was added.

Result
------

``signoff run signoff/pbuf.toml --only bench,mutants -j 3 --out build/signoff_mutant`` on the
fixed bench (RTL of 421a5dd, same draw of mutants):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 245 s
   SIGNOFF PARTIAL pbuf (not signed off): 2 passed

The mutant's run (``mutants/runs/17.log``):

.. code-block:: text

   INFO partial_load: group 0 took 1521 cells, 413 of them in bank 3
   INFO partial_load: group 1 took 1536 cells, 750 of them in bank 7
   [3256000] %Error: pbuf_tb.sv:384: Assertion failed in pbuf_tb.fail: edge 3666: bank 7 took 750 of the 1536 cells of group 1, over 3/8

The same run without a mutant (``mutants/bench0/test=partial_load,seed=10.log``) passes, with 435 of 1564 cells
(27.8%) as the largest share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run signoff_rel3
     - After the fix
   * - mutants caught, all
     - 96.7% (29 of 30, 2 equivalent)
     - 100% (30 of 30, 2 equivalent)
   * - mutants caught, control
     - 100% (20 of 20)
     - 100% (20 of 20)
   * - partial_load on mutant 17
     - BENCH PASS
     - fails, bank 7 over 3/8

Other runs
----------

``make sim-rtl`` passed all twelve runs in the simulator, with the same shares as above in partial_load. A scratch
build of the bench on the synthesized netlist of run signoff_rel3 passed partial_load from all ones and from three
random starts, as sign-off's gatesim starts them, with a largest share of 29.4%.

Coverage was not rerun. The check adds no stimulus and ends at the same edge, so the RTL sees the same inputs.
Sign-off's gatesim was not run, because this work tree has built no netlist, and the final netlist was not
simulated.
