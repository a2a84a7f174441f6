Release 1.4: whole sign-off of the five configurations
======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 00a6114, with the specification's
limits beside it and an empty ``build/``. It synthesized the RTL and laid out release 1.0 to GDS, applied ECO 1 to
its final database, laid out the 1.25 GHz grade, the grade laid out for power and the square derivative from their
patched sources to GDS, built the hand-off views of all five, and ran ``signoff run`` with ``--record`` in two
lanes: the grade, release 1.0 and then the square derivative in one, ECO 1 and then the power level in the other. It
then ran the project's own checks on the five layouts and the comparison reports of releases 1.1, 1.2 and 1.3.
The layouts and views took about 33 minutes, the sign-off lanes 70 and the own checks 28. make printed no error:
every sign-off run and every own check passed, and each must-fail copy failed as it should.

.. code-block:: text

   SIGNOFF PASS pbuf_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_1g25_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

Releases 1.0 to 1.3 rebuilt to their GDS hashes (``9e632067...``, ``7f7faa33...``, ``4e8402ce...``,
``e6c9f3b7...``) and gave the figures of run signoff_rel7 again. Release 1.4's GDS has SHA-256
``d1140bfa5c9ac162fa4f9e6239c8fd7f7a3bc881e95125327515f066ff47b971``, the same as run sq_candidate_b's.

The square derivative's checks, in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=16000 bench_stall_ppm=0 bench_write_gbps=576.58 bench_read_gbps=576.58
            bench_read_latency_min_cycles=6 bench_read_latency_max_cycles=6 bench_handle_latency_min_cycles=2
            bench_handle_latency_max_cycles=2 synth_cells=44967 die_area_um2=66668 core_area_um2=64456 cell_area_um2=9394.1
            wire_length_um=9.1387e+05 power_mw=115.82 period_ns=0.888 setup_slack_ns=0.01724 hold_slack_ns=0.002888
            timed_endpoints=69912 exceptions=20 excepted_endpoints=2674 max_delays_ns=0.888
            read_latency_spread_cycles=0 handle_latency_spread_cycles=0

Release 1.4's figures
---------------------

.. list-table:: Sign-off of the square derivative, out folder ``build/signoff/pbuf_sq``
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +17.2
     - +11.5
   * - func TT
     - +133.6
     - +7.35
   * - func FF
     - +194.9
     - +2.89
   * - shift SS
     - +259.4
     - +11.5

Power at the workload (SS) is 115.82 mW against the goal of 125.1 mW: the SRAMs 83.37 mW, the clock tree and
gates 4.42, the registers 14.26 and the combinational logic with the hold buffers 13.78, of which 2.61 mW is
leakage. Port skew is 23.6 ps, static IR drop 0.94% (5.9 mV), the die 258.282 x 258.120 um with 53,919 placed
cells (9,394.1 um2) and 913,873 um of signal wire. The own checks gave 740 hold buffers (limit 3,210), none at an
SRAM input, SRAM leads of 32.9 to 48.0 ps at SS and 19.8 to 28.5 ps at FF, no SLVT cell, and the lane gate proved.
