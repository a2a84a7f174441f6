Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps
setup uncertainty, in the functional mode, unless the row says otherwise. Figures that rest on the SRAM's
typical-only Liberty view are estimates. Each run has its record beside this page.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 9 7 12 18

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth_d123
     - 3ee4394
     - synthesis
     - -96 to -59
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,410 to 29,094
     - `synth_d123 <synth_d123.rst>`_
   * - place_d2
     - fcd4514
     - placement
     - -16.9
     - -81.8
     - not run
     - about 450
     - n/a
     - 28,243 (synthesis)
     - `place_d3 <place_d3.rst>`_
   * - place_d3
     - 9b30327
     - placement
     - +38.0
     - 0
     - not run
     - 409
     - n/a
     - 31,850 placed
     - `place_d3 <place_d3.rst>`_
   * - pnr_cts_01
     - 4d548f5
     - clock tree
     - +41 (estimate)
     - 0
     - 2 ps margin, 8,710 buffers
     - n/a
     - n/a
     - see record
     - `pnr_cts_01 <pnr_cts_01.rst>`_
   * - pnr_route_01
     - 4d548f5
     - routed, ECO
     - +4.7 (sign-off)
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 33,104 cells, 51%
     - `pnr_route_01 <pnr_route_01.rst>`_
   * - signoff_first
     - ba9cdc1
     - whole sign-off
     - +33.9
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 66,795 die
     - `signoff_first <signoff_first.rst>`_
   * - signoff_rel1
     - 4d548f5
     - whole sign-off, clean checkout of 28487d6
     - +19.4
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 64,957 cells, 51.4%
     - `signoff_rel1 <signoff_rel1.rst>`_
   * - lane_b1
     - 4d548f5
     - routed, slack and electrical sign-off
     - +2.3
     - 0
     - +1.0 (FF)
     - 46
     - 0
     - 51% (6 threads)
     - `lane_chain <lane_chain.rst>`_
   * - lane_b3
     - 4d548f5
     - routed, slack and electrical sign-off
     - +6.8
     - 0
     - +2.5 (FF)
     - 27
     - 0
     - 51% (4 threads)
     - `lane_chain <lane_chain.rst>`_
   * - cts_hold_1
     - 4d548f5
     - clock tree, trees compared before repair
     - n/a
     - n/a
     - 814 to 856 input misses
     - n/a
     - n/a
     - n/a
     - `cts_hold_1 <cts_hold_1.rst>`_
   * - cts_hold_2
     - 4d548f5
     - clock tree, stopped before repair
     - n/a
     - n/a
     - 821 input misses
     - n/a
     - n/a
     - n/a
     - `cts_hold_2 <cts_hold_2.rst>`_
   * - cts_hold_3
     - 4d548f5
     - global route
     - -13.0 (flow)
     - -13.0
     - +3.8 (FF, flow), 3,216 buffers
     - n/a
     - n/a
     - 32,294 after the tree
     - `cts_hold_3 <cts_hold_3.rst>`_
   * - cts_hold_4
     - 4d548f5
     - routed
     - +39.2 (flow)
     - 0
     - +3.9 (FF, flow)
     - 0
     - 0
     - see record
     - `cts_hold_4 <cts_hold_4.rst>`_
   * - closure_c1
     - 4e9d9f4
     - routed, slack and electrical sign-off
     - +13.2
     - 0
     - +6.1 (FF), 4,409 buffers
     - 20
     - 0
     - 32,565, 50%
     - `closure <closure.rst>`_
   * - closure_c2
     - 4e9d9f4
     - routed, slack and electrical sign-off
     - +29.8
     - 0
     - +2.5 (FF), 3,210 buffers
     - 22
     - 0
     - 32,488, 50%
     - `closure <closure.rst>`_
   * - handoff_checks
     - 4d548f5
     - hand-off views of the e8f38a8 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `handoff_checks <handoff_checks.rst>`_
   * - handoff_sdc
     - 4e9d9f4
     - hand-off SDCs and SPEF of the signoff_rel3 layout
     - +30.8 (hand-off set)
     - 0
     - +2.5 (FF)
     - n/a
     - n/a
     - n/a
     - `handoff_sdc <handoff_sdc.rst>`_
   * - bench_short_reset
     - 4e9d9f4
     - bench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench_short_reset <bench_short_reset.rst>`_
   * - signoff_rel3
     - 4e9d9f4
     - whole sign-off, clean checkout of b136068, SIGNOFF PASS
     - +29.8
     - 0
     - +2.5 (FF), 3,210 buffers
     - 22
     - 0
     - 55,422 cells, 50.5%
     - `signoff_rel3 <signoff_rel3.rst>`_
   * - mutant_alloc_285
     - 421a5dd
     - bench and mutants, 12 runs, mutants 100% / 100%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant_alloc_285 <mutant_alloc_285.rst>`_
   * - ir_rel1
     - 4d548f5
     - power and IR drop only, 28487d6 layout rebuilt at 4 threads, 1.19% (7.5 mV)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,957 cells
     - `ir_rel1_rel3 <ir_rel1_rel3.rst>`_
   * - ir_rel3
     - 4e9d9f4
     - power and IR drop only, release layout of b136068, 1.49% (9.4 mV)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,422 cells
     - `ir_rel1_rel3 <ir_rel1_rel3.rst>`_
   * - gds_dates
     - 4e9d9f4
     - finish stage of release 1.0 again, GDS without dates, one SHA-256 from three builds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `gds_dates <gds_dates.rst>`_
   * - models_signoff
     - 4e9d9f4
     - release 1.0 timing models against the sign-off timer, 6 views, all within 16 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `timing_models_signoff <timing_models_signoff.rst>`_
   * - eco1_a to eco1_e
     - ECO 1 patch
     - ECO 1 on the layout of signoff_rel3, sign-off in parts: frozen, crossings, equiv, timing, layout, decks,
       bench, gatesim, coverage, mutants, all passed
     - +29.8
     - 0
     - +2.49 (FF)
     - n/a
     - 0
     - 0 cells added, moved or removed, 2 nets rerouted
     - `eco1 <eco1.rst>`_
   * - signoff_rel4
     - 4e9d9f4 and ECO 1 patch
     - whole sign-off of releases 1.0 and 1.1, clean checkout of 4b20b84, SIGNOFF PASS for both
     - +29.8
     - 0
     - +2.54 (1.0), +2.49 (1.1)
     - 22
     - 0
     - 55,422 cells, 50.5%
     - `signoff_rel4 <signoff_rel4.rst>`_
   * - g25_baseline
     - 4e9d9f4 and ECO 1 patch
     - clock tree, 0.8 ns with release 1.0's settings, no SLVT
     - -43.2
     - -7,306.9
     - +2.73 (FF), 2,866 buffers
     - n/a
     - n/a
     - 32,403, 50%
     - `g25_baseline <g25_baseline.rst>`_
   * - g25_slvt
     - 4e9d9f4 and ECO 1 patch
     - clock tree, 0.8 ns with SLVT repair, 6.0% SLVT
     - +0.11
     - 0
     - +2.49 (FF), 2,245 buffers
     - n/a
     - n/a
     - 32,371, 50%
     - `g25_slvt <g25_slvt.rst>`_
   * - g25_slvt, routed
     - 4e9d9f4 and ECO 1 patch
     - final layout, sign-off slack, electrical and clocks (out folder g25_a1)
     - +0.5
     - 0
     - +6.1 (FF), 5,186 buffers
     - n/a
     - n/a
     - 58,344 cells, 3.9% SLVT
     - `g25_slvt <g25_slvt.rst>`_
   * - g25_port_clocks
     - 4e9d9f4 and ECO 1 patch
     - final layout, input port registers ahead of the mean; router's figures
     - +17.07 (router)
     - 0
     - +6.55 (router), 3,362 buffers
     - n/a
     - n/a
     - n/a
     - `g25_port_clocks <g25_port_clocks.rst>`_
   * - g25_scan_restitch
     - 4e9d9f4 and ECO 1 patch
     - whole sign-off, stopped: equiv and crossings failed on the second stitch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `g25_scan_restitch <g25_scan_restitch.rst>`_
   * - g25_reset_gate
     - 4e9d9f4 and ECO 1 patch
     - whole sign-off: 28 passed, crossings failed on the bypass gate; fixed and checked in part
     - +7.2
     - 0
     - +3.8 (FF)
     - n/a
     - 0
     - 57,059 cells
     - `g25_reset_gate <g25_reset_gate.rst>`_
   * - signoff_rel5
     - 4e9d9f4 and ECO 1 patch
     - whole sign-off of the three configurations, clean checkout of 751e712; SIGNOFF PASS for each, the grade's
       SRAM lead check listed
     - +12.0 (1.2), +29.8 (1.0, 1.1)
     - 0
     - +6.1 (1.2, FF)
     - n/a
     - 0
     - 58,175 cells, 6.9% SLVT (1.2)
     - `signoff_rel5 <signoff_rel5.rst>`_
   * - g25_bus_plan_scan
     - 4e9d9f4 and ECO 1 patch
     - placement, bus-plan check only; a scan hop through placement's repeaters read as a scan link, the
       must-fail copy fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,175 cells
     - `g25_bus_plan_scan <g25_bus_plan_scan.rst>`_
   * - g25_sram_leads
     - 4e9d9f4 and ECO 1 patch
     - routed ECO, four attempts at the SRAM clock leads; all 16 within 40 +- 10 ps (34.6 to 48.1)
     - +10.05 (router's extraction)
     - 0
     - n/a
     - n/a
     - n/a
     - 58,175 cells
     - `g25_sram_leads <g25_sram_leads.rst>`_
   * - handoff_reference
     - 4e9d9f4 and ECO 1 patch
     - hand-off views of signoff_rel5's layout; the SDC's reference registers chosen by slack, within 0.57 ps
     - +11.70 (hand-off SDC)
     - n/a
     - +6.68 (FF, hand-off SDC)
     - n/a
     - n/a
     - n/a
     - `handoff_reference <handoff_reference.rst>`_
   * - signoff_rel6
     - 4e9d9f4 and ECO 1 patch
     - whole sign-off of the three configurations, clean checkout of 5578591; SIGNOFF PASS for each and every
       own check passed
     - +12.0 (1.2), +29.8 (1.0, 1.1)
     - 0
     - +3.3 (1.2, FF)
     - n/a
     - 0
     - 58,175 cells, 6.9% SLVT (1.2)
     - `signoff_rel6 <signoff_rel6.rst>`_
   * - lp_baseline
     - 5578591 (release 1.2)
     - release 1.2's final layout: power by group, hold buffers by class, clock tree
     - +12.0 (signoff_rel6)
     - 0
     - +3.3 (FF)
     - n/a
     - 0
     - 58,175 cells, 9,863.7 um2
     - `lp_baseline <lp_baseline.rst>`_
   * - lp_a1
     - 2afd12e
     - routed ECO; lane gate, delay cells, power recovery
     - +10.30 (router's extraction)
     - 0
     - +6.17
     - n/a
     - 0
     - 56,816 cells, 136.17 mW (estimate)
     - `lp_a1 <lp_a1.rst>`_
   * - lp_a2
     - bc03ad6 without its hold option
     - routed ECO; SDFHx2 station flops
     - +4.34
     - 0
     - +3.28
     - n/a
     - 0
     - 58,891 cells, 4,760 hold, 135.09 mW
     - `lp_a2 <lp_a2.rst>`_
   * - lp_a3
     - bc03ad6
     - routed ECO; hold repair of missing ends only
     - +13.60
     - 0
     - +0.29
     - n/a
     - 0
     - 54,548 cells, 1,035 hold, 133.99 mW (first-draft lane gate)
     - `lp_a3 <lp_a3.rst>`_
   * - lp_a4
     - 14fe0ad
     - routed ECO; corrected lane gate, ECO hold margin 2 ps
     - +10.49
     - 0
     - +2.02
     - n/a
     - 0
     - 55,430 cells, 135.66 mW, tree skew 115 ps
     - `lp_a4 <lp_a4.rst>`_
   * - lp_a5
     - 5bd7d20 with the tree bound alone
     - routed ECO; tree held to 40 ps
     - +0.73
     - 0
     - +2.31
     - n/a
     - 0
     - 135.07 mW
     - `lp_a5 <lp_a5.rst>`_
   * - lp_a6
     - 5bd7d20
     - routed ECO; tree held to 40 ps with clusters of 32
     - +9.32
     - 0
     - +2.33
     - n/a
     - 0
     - 135.38 mW
     - `lp_a5 <lp_a5.rst>`_
   * - lp_p1 to lp_p3
     - 5bd7d20 and 4a6a7b6 with power pricing
     - routed ECO; power-priced placement and repair
     - +10.90 to +11.89
     - 0
     - +1.54 to +2.15
     - n/a
     - 0
     - 134.41 to 134.50 mW; lp_p2 134.97 mW by sign-off, hold at FF -0.39 ps
     - `lp_p1 <lp_p1.rst>`_
   * - lp_p4
     - release commit of signoff_rel7
     - routed ECO; hold padded to 5 ps in the ECO, the release's flow
     - +10.8 (sign-off)
     - 0
     - +2.08 (sign-off, FF)
     - n/a
     - 0
     - 55,469 logic cells, 1,112 hold, 134.42 mW (estimate)
     - `lp_p4 <lp_p4.rst>`_
   * - signoff_rel7
     - 288bb29, with ECO 1's and the power level's patches
     - whole sign-off of the four configurations, clean checkout of 288bb29; SIGNOFF PASS for each and every own
       check passed
     - +10.8 (1.3), +12.0 (1.2), +29.8 (1.0, 1.1)
     - 0
     - +2.08 (1.3, FF), +3.3 (1.2, FF)
     - n/a
     - 0
     - 55,469 cells, 9,528.1 um2, 134.97 mW (1.3)
     - `signoff_rel7 <signoff_rel7.rst>`_

   * - sq_candidate_a
     - 62152d6, with the power level's and the derivative's patches
     - placement and global route of release 1.4's floorplan candidate A (tile 0 in the south row)
     - +69.5
     - 0
     - n/a
     - 0
     - n/a
     - 31,875 (placed)
     - `sq_candidate_a <sq_candidate_a.rst>`_
   * - sq_candidate_b
     - 62152d6, with the power level's and the derivative's patches
     - release 1.4's chosen floorplan (tile 0 in the north row) to GDS; sign-off's slack check
     - +72.7 (placed), +17.2 (sign-off)
     - 0
     - +2.89 (sign-off, FF)
     - 0
     - 0
     - 53,919 cells, 9,394.1 um2, 115.11 mW (estimate)
     - `sq_candidate_b <sq_candidate_b.rst>`_
   * - tile_gate_proof
     - a87ba96
     - the lane gate proved equal to the ungated tile by induction; the first draft fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `tile_gate_proof <tile_gate_proof.rst>`_
   * - signoff_rel8
     - 00a6114, with ECO 1's, the power level's and the derivative's patches
     - whole sign-off of the five configurations, clean checkout of 00a6114
     - +17.2 (1.4), +10.8 (1.3), +12.0 (1.2), +29.8 (1.0, 1.1)
     - 0
     - +2.89 (1.4, FF), +2.08 (1.3, FF)
     - n/a
     - 0
     - 53,919 cells, 9,394.1 um2, 115.82 mW (1.4)
     - `signoff_rel8 <signoff_rel8.rst>`_
   * - m64_candidate_a
     - fc39469, with the power level's, the square derivative's and the half-width derivative's patches
     - placement, global route and clock tree of release 1.5's floorplan candidate A (halves stacked), chosen
     - +49.0 (placed), +3.1 (clock tree)
     - 0
     - +2.5 (clock tree)
     - 45 edges, all with free tracks
     - n/a
     - 31,967 with the SRAMs (placed)
     - `m64_candidate_a <m64_candidate_a.rst>`_
   * - m64_candidate_b
     - fc39469, as m64_candidate_a
     - placement, global route and clock tree of candidate B (halves split by bits); misses the request hop
     - +39.4 (placed), +2.0 (clock tree)
     - 0
     - +2.6 (clock tree)
     - 24 edges, all with free tracks
     - n/a
     - 32,000 with the SRAMs (placed)
     - `m64_candidate_b <m64_candidate_b.rst>`_
   * - m64_shared_clock
     - ef146fc, with the level's files of f0b57e7
     - candidate A to GDS with one clock buffer a bank; two halves outside a lead window
     - +16.6 (flow)
     - 0
     - +5.2 (flow, FF)
     - none
     - 0 (router)
     - n/a
     - `m64_shared_clock <m64_shared_clock.rst>`_
   * - m64_half_buffers
     - 2b06176
     - to GDS with a buffer for each half, both on one tree net; two halves outside a window
     - +12.0 (flow)
     - 0
     - +5.1 (flow, FF)
     - none
     - 0 (router)
     - n/a
     - `m64_half_buffers <m64_half_buffers.rst>`_
   * - m64_lead_memory
     - 2b06176, with the ECO's memory of each bank's best state
     - to GDS; three halves within 1.2 ps outside a window
     - +10.0 (flow)
     - 0
     - +5.2 (flow, FF)
     - none
     - 0 (router)
     - n/a
     - `m64_lead_memory <m64_lead_memory.rst>`_
   * - m64_size_only
     - 2b06176, with the ECO mending by buffer size only
     - to GDS; two halves outside a window, no size fitting tile 2 bank 3
     - +10.6 (flow)
     - 0
     - +5.3 (flow, FF)
     - none
     - 0 (router)
     - n/a
     - `m64_size_only <m64_size_only.rst>`_
   * - m64_tap_reach
     - 154c559
     - to GDS with tree nets within 60 um at the clock tree stage; all 32 halves in both windows; released
     - +10.2 (flow), +15.5 (sign-off)
     - 0
     - +5.16 (flow, FF), +2.09 (sign-off, FF)
     - none
     - 0
     - 54,702 cells, 9,607.2 um2, 204.16 mW
     - `m64_size_only <m64_size_only.rst>`_, `signoff_rel9 <signoff_rel9.rst>`_
   * - signoff_rel9
     - cbb4160, with ECO 1's, the power level's and the two derivatives' patches
     - whole sign-off of the six configurations, clean checkout of cbb4160
     - +15.5 (1.5), +17.2 (1.4), +10.8 (1.3), +12.0 (1.2), +29.8 (1.0, 1.1)
     - 0
     - +2.09 (1.5, FF), +2.89 (1.4, FF)
     - n/a
     - 0
     - 54,702 cells, 9,607.2 um2, 204.16 mW (1.5)
     - `signoff_rel9 <signoff_rel9.rst>`_

Pictures
--------

``pbuf_routed_m64.png`` is release 1.5's routed block (the layout of run m64_tap_reach, which run signoff_rel9 built
again) with its supply straps, drawn by ``flow/picture.tcl`` at 0.125 um a pixel and scaled to 1,400 pixels wide.
``pbuf_m64_candidate_a.png`` and ``pbuf_m64_candidate_b.png`` are release 1.5's two floorplan candidates placed,
drawn by ``flow/picture.tcl`` at 0.25 um a pixel.

``pbuf_routed_sq.png`` is release 1.4's routed block (the layout of run sq_candidate_b, which run signoff_rel8 built
again) with its supply straps, drawn by ``flow/picture.tcl`` at 0.125 um a pixel and scaled to 1,400 pixels wide.
``pbuf_sq_candidate_a.png`` and ``pbuf_sq_candidate_b.png`` are the two floorplan candidates placed, drawn by
``flow/picture.tcl`` at 0.25 um a pixel.

``pbuf_routed_1g25_lp.png`` is release 1.3's routed block (the layout of run signoff_rel7, whose GDS the flow built
again unchanged after its hook change) with its supply straps, drawn by ``flow/picture.tcl`` at 0.125 um a pixel and
scaled to 1,916 pixels wide.
``pbuf_plan.png`` is the placed floorplan of run signoff_rel3, drawn by ``flow/picture_plan.py`` at 760 pixels
wide for the README: SRAM macros grey, the monitor keep-out hatched, strips and channels sand, and each bus station
and lane box with its registers in a colour of its own. ``pbuf_routed_rel3.png`` is the routed block of the same
run, every signal layer at 0.2 um a pixel, drawn by ``flow/picture.tcl``. ``pbuf_rel1.png`` is the routed block of
run signoff_rel1, scaled to 640 pixels wide, and ``pbuf_placed.png`` the placed design of run place_d3 at 760
pixels, both drawn by ``flow/picture.tcl``, with the SRAM columns green and the monitor keep-out as the dark red
square.

``eco2_final.png`` is release 1.6's routed block (run signoff_rel10's layout), drawn by ``flow/picture.tcl`` at
0.125 um a pixel with the ECO's 715 new cells marked on M2 and its 620 spare cells on M1, scaled to 1,400 pixels
wide. The records of release 1.6 are ``eco2.rst`` (goals, estimates, layouts tried and figures against release 1.1)
and ``signoff_rel10.rst``.
