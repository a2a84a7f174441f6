Release 1.4: proof of the lane gate
===================================

Run tile_gate_proof (commit a87ba96, the sources of ``make sq-source``) proves release 1.3's
gated bank tile, which the square derivative takes, equal to release 1.2's ungated tile. The equivalence checker's
sequential proof had given no answer on it in release 1.3 (Chuzhou-PBUF design review, V2), so the proof runs on the
open formal tools with a miter of our own (``tb/unit/pbuf_tile_gate_miter.sv``, ``scripts/tile_gate_proof.sby``).

The kit's clock gate is used as its model (a latch and an AND), with every clock turned into logic, so one solver
step is one clock phase. Each SRAM is cut (``tb/unit/pbuf_sram_cut.sv``): its read data is a free input that may
change every step, the same for a bank in both tiles, and the proof shows that both tiles drive equal SRAM inputs.
Both tiles start in the same arbitrary state, as after power-up or scan, and the gated tile's own registers
(``own_loaded``, the gate's latch, ``own_data``) start free. Every input, ``test_mode`` and ``scan_en`` included, is
free. The RTL's own assertions are taken off the copies, which the formal reader does not take.

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Result
   * - held_zero_0 to held_zero_3
     - on the gated tile of each group alone: from the first reset edge, a lane whose ``own_loaded`` is 0 holds
       ``own_data`` at zero
     - PASS, k-induction at depth 4, about 1 s each
   * - match_0
     - on the miter of both tiles of group 0, with the held-zero property assumed: every shared register equal,
       ``own_data`` equal from the first reset edge, lane valid, occupancy and every SRAM input equal from power-up,
       lane data equal from the first reset edge
     - PASS, k-induction at depth 2, 210 s
   * - match_1 to match_3
     - the same for groups 1 to 3
     - PASS, 229 to 915 s, in one run outside make before the make rule was written; make runs group 0 only
   * - held_zero_0, first draft
     - the held-zero step on the first draft of the gate (finding V1)
     - FAIL at step 1 on lane 3, in 1 s
   * - bounded, first draft
     - a bounded run of 6 steps from the shared start state, with no assumption
     - FAIL at step 3 (the second rising edge) on the lane data and ``own_data``, in 60 s

``make sq-check-tile-gate-proof`` passes only where every task ends PASS, and ``make
sq-check-tile-gate-proof-must-fail`` only where both tasks on the first draft end FAIL with a trace. A time-out, an
unknown result or a missing status fails either. The group sets only the bank numbers that the request decode
compares, in the same way in both tiles, which is why group 0 stands for the others in make.

Not covered: scan shift through stitched chains, test mode beyond the reset select, the SRAM itself, the netlist
and the clock gate's enable timing, ``DEFER_DEPTH`` other than 3, and lane data before the first reset edge, where
the two tiles may differ. A bounded run of the gated tile to depth 8 did not end within its 1,200 s limit, so the
proof rests on the induction alone.
