Release 1.3: whole sign-off of the four configurations
======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 288bb29, with the specification's
limits beside it and an empty ``build/``. It synthesized the RTL and laid out release 1.0 to GDS, applied ECO 1 to
its final database, laid out the 1.25 GHz grade and the grade laid out for power from their patched sources to GDS,
built the hand-off views of all four, and ran ``signoff run`` with ``--record`` in two lanes: the grade and then
release 1.0 in one, ECO 1 and then the power level in the other. It then ran the project's own checks on the four
layouts and the comparison reports of releases 1.1 and 1.2. The layouts and views took about 40 minutes, the
sign-off lanes 70 and the own checks 18. make printed no error: every sign-off run and
every own check passed, and each must-fail copy failed as it should.

.. code-block:: text

   SIGNOFF PASS pbuf_1g25_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

Releases 1.0, 1.1 and 1.2 rebuilt to their GDS hashes (``9e632067...``, ``7f7faa33...``, ``4e8402ce...``) and gave
the figures of run signoff_rel6 again. Release 1.3's GDS has SHA-256
``e6c9f3b796c2192b9f9538e2db58c779d69423f363a3bc06458493bf125c8824``, the same as run lp_p4's.

The power level's checks, in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=16000 bench_stall_ppm=0 bench_write_gbps=576.58 bench_read_gbps=576.58
            bench_read_latency_min_cycles=6 bench_read_latency_max_cycles=6 bench_handle_latency_min_cycles=2
            bench_handle_latency_max_cycles=2 synth_cells=44851 die_area_um2=66716 core_area_um2=64368 cell_area_um2=9528.1
            wire_length_um=1.1848e+06 power_mw=134.97 period_ns=0.8 setup_slack_ns=0.010782 hold_slack_ns=0.002079
            timed_endpoints=69918 exceptions=20 excepted_endpoints=2682 max_delays_ns=0.8 write_gbps_1g25=640
            read_gbps_1g25=640 read_latency_spread_cycles=0 handle_latency_spread_cycles=0

Release 1.3's figures
---------------------

.. list-table:: Sign-off of the power level, out folder ``build/signoff/pbuf_1g25_lp``
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +10.8
     - +14.1
   * - func TT
     - +93.4
     - +10.0
   * - func FF
     - +137.8
     - +2.08
   * - shift SS
     - +173.5
     - +14.1
   * - shift FF
     - +411.8
     - +2.08

The worst hold is an SRAM data input at FF. Power at the workload is 134.97 mW against the goal of 135.5 mW, with
clock tree 4.57, registers 16.72, other logic 21.18 with the hold cells, and leakage 2.90 mW (sign-off's own split);
the SRAMs take 92.51 mW of it. Static IR drop is 1.40% on VDD and 1.32% on VSS. The port registers of ``clk`` lie
within 30.1 ps of the mean at SS (limit 40), no pin is over its slew or capacitance limit (worst slew 235 ps at SS),
and the hand-off views were rebuilt equal, 10 of 10.

The project's own checks on release 1.3's layout, from ``make signoff``:

.. code-block:: text

   check_floorplan floorplan, place, final: PASS
   check_bus_plan: PASS; the must-fail copy with a lane guide over the keep-out: FAIL, as it must
   XCHECK PASS (RTL and routed netlist); SCAN PASS on every chain
   check_vt: PASS, SLVT is 9.43% of cells, within 28%
   check_clock: PASS (SRAM leads 36.3 to 47.0 ps at SS; at FF one of 16 below 24.0 +- 6.0 ps, reported)
   check_lef, check_timing_model (37134 figures within 2 ps), check_gds_dates, check_handoff_sdc: PASS
   hold buffers: 1112, limit 3210; check_hold_buffers: PASS; failed at a limit of 1111, as expected
   power with the SRAM term: 134.42 mW (the project's estimate); every faulty table failed
   TILE GATE PASS: 300000 cycles, 1900 resets (1033 of one edge), 1145 deposits, seed 1
   check-tile-gate-must-fail: the first draft failed as expected
   check_pin_match: PASS (header, pins, directions, uses, pin shapes, supply straps and pin order equal)

``make 1g25-lp-compare`` gave releases 1.1 and 1.2 3,210 and 4,606 hold buffers, and release 1.2 138.98 mW by the
estimate, as in run lp_baseline. Nothing was skipped or waived, and ``signoff/pending`` is empty.
