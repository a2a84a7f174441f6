ECO 2: DEFERRALS at 0x13 and spare cells on release 1.1's final layout
======================================================================

Release 1.6 (level ``pbuf_eco2``) adds the read-only ring register DEFERRALS at 0x13 to release 1.1 as a functional
ECO on release 1.1's final database, and places 620 spare cells for later metal-only fixes. The method is the
plan's (Chuzhou-PBUF plan, Release 1.6, functional ECO 2). This record gives the goals with their estimates, the
layouts tried and what each taught, and the released layout's figures. The released layout was built by
``make eco2 THREADS=8`` at commit d4c6422 (layout scripts and settings; the later commits up to bb10872 change only
the configuration's [frozen] except list, documents and views) and signed off in run signoff_rel10.

Goals, estimates and results
----------------------------

The cell estimates are the plan's, written before the first layout. The goal for the nets rerouted came from a
trial route of the ECO (1,932 nets) with 9% above it, since the router also moves neighbouring wires.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Estimate or goal
     - Result (signoff_rel10)
     - Check
   * - cells added
     - 1,600
     - 1,423
     - sign-off's goals
   * - cells removed
     - 150
     - 99 (the gates that drove the changed response bits)
     - sign-off's goals
   * - cells resized
     - 300
     - 7 (release 1.1 hold buffers sized again by the hold repair)
     - sign-off's goals
   * - cells moved
     - 200
     - 0
     - sign-off's goals and frozen (placement)
   * - nets rerouted
     - 2,100 (trial route 1,932)
     - 1,876
     - sign-off's goals
   * - standard-cell power at the workload, SS
     - at most 42.08 mW (release 1.1's 41.66 mW and 1%); plan's estimate about +0.3 mW
     - 41.87 mW (+0.21 mW); total 125.33 mW against release 1.1's 125.13 mW
     - sign-off's ``cell_power_mw`` goal
   * - hold buffers added
     - at most 100, none at an SRAM input
     - 44 (3,254 against 3,210); 27 at SRAM inputs, as in release 1.1
     - ``make check-hold-buffers`` (limits 3,310 and 27) and its two must-fail inputs
   * - SRAM clock leads at SS
     - all 16 in 40 +- 10 ps
     - 30.7 to 49.3 ps (release 1.1: 30.3 to 49.0)
     - ``make check-clock``
   * - spare cells
     - about 1% of the placed cells, in every tile channel and strip
     - 620 in 20 clusters, 1.1%, every channel and strip
     - ``make check-spares`` and its two must-fail inputs

The patch
---------

``eco/cones.py`` found 107 new registers and 34 changed ones (the ring node's response bits), no removed one, and
copied 608 cone cells on 611 nets. The routed rounds added 44 repair buffers and 44 hold buffers, and the spares
are 580 cells and 40 tie cells (608 + 107 + 44 + 44 + 620 = 1,423 cells added):

.. code-block:: text

   registers: 16116 in the new netlist, 16009 in the old
   new registers: 107
   changed registers: 34
   removed registers: 0
   cone cells: 608
   eco2: 608 cone cells and 107 registers added, 34 register inputs rewired, 99 cells swept
   eco2: chains before 1050 1049 1049 1049 1049 1049 1049 1050 1049 1049 1049 1049 1049 1049 1049 184
   eco2: 107 new flops stitched, largest hop cost 22.7 ps; chains 1054 1054 1054 1055 1054 1054 1055 1054 1054 1054 1054 1054 1054 1054 1054 216
   eco2: 62 new flops moved beside their leaves' sinks
   eco2: 40 spare flops stitched, largest hop cost 14.1 ps; chains 1056 1057 1057 1057 1057 1057 1056 1057 1057 1057 1057 1056 1057 1057 1057 216
   eco2: 147 flops hung on 51 leaves
   eco: round 0 repaired hold with 2208 SRAM input nets kept
   eco: 0 cells of the start moved by the repair and put back
   worst slack max 27.21
   worst slack min 4.14

Four of the moved flops landed 18.5 to 37.7 um from their leaf's sinks, since no site was free nearer, and hang on
the nearest leaf to where they stand (the patch's log names each). The new and changed netlist (``patch.v``) is
proved equal to the changed RTL by ``make eco2-equiv-patch`` and by sign-off's equiv check.

Layouts tried
-------------

Each layout is the whole ECO from release 1.1's final database. The first three were judged by the flow's figures
and the project's checks, the last three also by a sign-off pre-check (``signoff run`` into a folder of its own).

#. **First layout.** 121 hold buffers, 82 of them on scan hops, since new flops were stitched beside flops on other
   leaves; four flops on a leaf 40 um from its buffer took its slew to 63.7 ps at TT; the copied reset bypass gate
   brought back a consensus term through which a reset pin reached logic past its synchronizer. Fixes: the cones
   stop at the bypass gates (review P1 to P4), a new flop goes into the chain where its two hops cost least in
   hold, and each leaf takes at most 3 new ``clk`` flops.
#. **Sign-off's via resistances and a 1 ps hold margin.** The rounds extract with the vias (run m64_hold_gap showed
   the flow's and sign-off's hold then agree within 0.07 ps at FF). The 1 ps margin padded three SRAM data inputs
   of tile 2 that sign-off had not seen miss; the margin became 0.2 ps.
#. **0.2 ps margin.** Repair resized 461 cells on tile 1's unchanged SRAM data paths, since the patch's cells stood
   at the mean of all their neighbours and tile 3's flag cone sat in tile 1's channel (review P7, P12). New
   registers now start at their unit's centre and cone cells beside the start's cells that drive them.
#. **Pre-check 2.** All checks passed but three: frozen (one start flop moved by the rounds' detailed placement),
   clocks (63.3 ps slew at new flops hung 90 um from their leaf) and record (a pre-check writes none). Flow and
   sign-off figures: setup +28.4 ps at SS, hold +5.68 ps at FF, 41.97 mW in the standard cells, 1,474 cells
   added, 1,936 nets rerouted. Fixes: the start's cells are locked around the rounds' placement, and a new flop
   more than 10 um from its leaf's nearest sink moves beside it.
#. **Pre-check 3.** Frozen failed again (a start flop 0.108 um off: the hold repair places its buffers itself and
   pushed it aside, and the except list named an SRAM clock buffer that this layout left alone), clocks failed
   (182.6 ps slew at ``u_status.snapshot_data[72]``, which the legalizer had put 188 um from the leaf chosen for
   it, and ``make eco2-clock-sinks`` showed that leaf's 30 sinks 17 ps later), the goal on nets rerouted failed
   (2,116 against 2,100) and ``check-hold-buffers`` counted 28 hold cells at SRAM inputs (a new one at tile 2
   bank 0's ``wd_in[92]``). Setup +29.5 ps, hold +3.54 ps, 41.90 mW. Fixes (review P13 to P15): a moved flop is
   legalized at once and hangs on the nearest leaf to where it lands, the rounds keep the nets into the SRAMs
   untouched in hold repair, and a start cell that the repair moved goes back to its place before the locked
   detailed placement.
#. **Released layout.** SIGNOFF PASS in run signoff_rel10, with every own check passing.

Figures against release 1.1
---------------------------

Release 1.1's figures are those of run signoff_rel9 and its own checks; release 1.6's are run signoff_rel10 and the
project's checks on its layout (``make eco2-own-checks``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Release 1.6
     - Report
   * - placed standard cells, area
     - 55,422, 9,744.9 um2
     - 56,746, 9,907.9 um2
     - ``area-report``, sign-off
   * - wire length (signal)
     - 1,164,741 um
     - 1,188,573 um
     - sign-off
   * - ``clk`` tree buffers, levels, wire
     - 859, 10, 38.8 mm
     - 859, 10, 39.0 mm
     - ``clock-tree-report``
   * - insertion at SS, mean (min to max)
     - 343.2 (319.2 to 381.3) ps
     - 343.7 (322.0 to 381.8) ps
     - ``clock-tree-report``
   * - skew at SS, all registers and central 98%
     - 62.1, 41.7 ps
     - 59.8, 42.6 ps
     - ``clock-tree-report``
   * - insertion and skew at FF
     - 204.2, 36.3 ps
     - 204.6, 37.2 ps
     - ``clock-tree-report``
   * - worst setup at SS, TT, FF
     - +29.8, +142.4, +201.4 ps
     - +29.6, +142.3, +200.0 ps
     - sign-off's slack
   * - worst hold at SS, TT, FF
     - +22.7, +10.1, +2.49 ps
     - +27.1, +13.8, +4.28 ps
     - sign-off's slack
   * - static IR drop at SS, VDD and VSS
     - 1.49%, 1.47%
     - 1.49% (9.37 mV), 1.47% (9.23 mV)
     - sign-off's IR
   * - power at the workload, SS (standard cells)
     - 125.13 mW (41.66 mW)
     - 125.33 mW (41.87 mW)
     - sign-off's power
   * - hold buffers: input ports, SRAM inputs, scan, between registers
     - 3,210: 2,113, 27, 62, 1,008
     - 3,254: 2,115, 27, 77, 1,035
     - ``check-hold-buffers``
   * - scan chains 0 to 14, chain 15
     - 1,049 or 1,050, 184
     - 1,056 or 1,057, 216
     - the scan shift simulation
   * - hand-off SDC against sign-off, worst difference of the worst slacks (bound 1 ps)
     - 0.995 ps (5 fs to spare)
     - 0.061 ps (functional setup at SS)
     - ``check-handoff-sdc``

Release 1.6's worst hold at FF is a scan hop from ``u_status.deferral_count[1]``, a new flop. The clock sink
comparison (``make eco2-clock-sinks``) gives every common sink's arrival change at SS, each layout on its own final
parasitics (release 1.6's with the vias, release 1.1's without): 0.59 ps on average and at most 6.93 ps (at
``u_status.bank_mask_sync.chain[14].first_stage``) for the 15,961 common sinks, 0.64 to 4.23 ps on ``ring_clk``,
and the SRAM leads within 0.8 ps of release 1.1's. Layout 5 had read 17.4 ps.

Not done
--------

- The full release run (all seven configurations from a clean checkout, ``make signoff``) was not made for this
  release; run signoff_rel10 signed off the level from the working build, in which releases 1.0 and 1.1 rebuilt to
  their GDS hashes. Releases 1.2 to 1.5 were not rebuilt with this release's scripts.
- Tile 1 bank 3's lead at SS is 49.3 ps, 0.7 ps inside the window, and bank 0's 30.7 ps; the rounds mend by buffer
  size only when a lead comes within 0.5 ps of an edge, and neither did.
