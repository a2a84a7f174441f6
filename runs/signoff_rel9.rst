Release 1.5: whole sign-off of the six configurations
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit cbb4160, with the specification's
limits beside it and an empty ``build/``. It synthesized the RTL and laid out release 1.0 to GDS, applied ECO 1 to
its final database, laid out the 1.25 GHz grade, the grade laid out for power, the square derivative and the
half-width derivative from their patched sources to GDS, built the hand-off views of all six, and ran
``signoff run`` with ``--record`` in two lanes: the grade, release 1.0 and then the square derivative in one, ECO 1,
the power level and then the half-width derivative in the other. It then ran the project's own checks on the six
layouts, the lane gate's proof for each of the four groups and the comparison reports of releases 1.1 to 1.4.
The layouts and views took about 48 minutes, the sign-off lanes 70 and the own checks 24. make printed no error:
every sign-off run and every own check passed, and each must-fail copy failed as it should, the half-width
derivative's two new ones among them (a delay cell on its first SRAM buffer, and one half's buffer moved to another
tree net).

.. code-block:: text

   SIGNOFF PASS pbuf_m64: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_1g25_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

Releases 1.0 to 1.4 rebuilt to their GDS hashes (``9e632067...``, ``7f7faa33...``, ``4e8402ce...``,
``e6c9f3b7...``, ``d1140bfa...``) and gave the figures of runs signoff_rel7 and signoff_rel8 again. Release 1.5's
GDS has SHA-256 ``9320262286ae3d554acc62ceadd09ca58b838712acb3bc2d92e8042e6fb46765``, the same as the layout of run
m64_tap_reach, whose own sign-off run before this one (the level's configuration pointed at that build) gave the same figures.

The half-width derivative's checks, in the order they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=16000 bench_stall_ppm=0 bench_write_gbps=576.58 bench_read_gbps=576.58
            bench_read_latency_min_cycles=6 bench_read_latency_max_cycles=6 bench_handle_latency_min_cycles=2
            bench_handle_latency_max_cycles=2 synth_cells=44584 die_area_um2=66716 core_area_um2=64368
            cell_area_um2=9607.2 wire_length_um=1.1375e+06 power_mw=204.16 period_ns=0.888 setup_slack_ns=0.015455
            hold_slack_ns=0.002088 timed_endpoints=70232 exceptions=20 excepted_endpoints=2674 max_delays_ns=0.888
            read_latency_spread_cycles=0 handle_latency_spread_cycles=0 cell_power_mw=38.123

Release 1.5's figures
---------------------

.. list-table:: Sign-off of the half-width derivative, out folder ``build/signoff/pbuf_m64``
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +15.5
     - +20.9
   * - func TT
     - +132.4
     - +12.1
   * - func FF
     - +193.7
     - +2.09
   * - shift SS
     - +181.4
     - +20.9
   * - shift FF
     - +476.0
     - +2.09

Power at the workload (SS) is 204.16 mW, of which the 32 halves take 166.03 mW (their view's power and the
limits' 2 mW each) and the standard cells 38.12 mW, under the level's goal of 41.66 mW. Static IR drop is 1.93% on
VDD (12.1 mV) and 1.62% on VSS. Port skew 26.6 ps, clock slew at the registers 38.0 ps at TT, 54,702 placed cells
(9,607.2 um2), 1,137,502 um of signal wire, 0 DRC markers beyond the stock classes and 0 router violations.

The project's own checks on release 1.5 (``make m64-check-layout m64-own-checks m64-compare``): the floorplan check
at the floorplan, place and final stages, the bus plan check and its must-fail, the pin match against release 1.1's
abstract and its must-fail, the four-state reset checks, the scan flush of all 16 chains, SLVT 0%, the clock check
(all 32 halves in both windows: 32.2 to 48.2 ps at SS and 19.1 to 29.7 ps at FF, and 16 of 16 banks with both
halves' buffers on one tree net) with its two must-fail copies, the abstract, the timing models, the GDS dates, the
hand-off SDCs, 1,187 hold buffers (15 at SRAM inputs) against 3,210 with its must-fail, the clock tree, area and
power reports.
