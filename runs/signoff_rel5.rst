Release 1.2: whole sign-off of the three configurations from a clean checkout
=============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 751e712, with the specification's
limits beside it. It synthesized the RTL and laid out release 1.0 to GDS, applied ECO 1 to its final database and
synthesized the patched RTL again, laid out the 1.25 GHz grade from the patched RTL to GDS, built the hand-off views
of all three, and ran ``signoff run`` with ``--record`` in two lanes: the grade and then release 1.0 in one, ECO 1
in the other. It then ran the project's own checks on the three layouts. The make call ended with status 2, because
three of the grade's own checks failed.

.. code-block:: text

   SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

The grade's run took 61 minutes beside ECO 1's. Its checks, in the order they ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  goals        8 of 8 items passed
   figures: write_gbps_1g25=640 read_gbps_1g25=640 power_mw=139.33 period_ns=0.8 setup_slack_ns=0.012003
            hold_slack_ns=0.00611 synth_cells=44811

ECO 1's frozen check passed 16 of 16 items and its goals 13 of 13, with ``cells_resized`` now among them at 0. The
N/A items are the kit's missing antenna rules, no hardened sub-block, no planted fault, the record, which this run
wrote rather than compared (``runs/signoff.csv`` holds the three configurations), and the frozen table that only the
ECO has.

The grade's figures
-------------------

.. list-table:: Sign-off of the grade, out folder ``build/signoff/pbuf_1g25``
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +12.0
     - +24.3
   * - func TT
     - +95.7
     - +14.3
   * - func FF
     - +139.8
     - +6.1
   * - shift SS
     - +153.4
     - +24.3
   * - shift TT
     - +306.3
     - +14.3
   * - shift FF
     - +381.7
     - +6.1

The worst setup path at SS is a queue-manager input, ``qm_free_row[30]`` into ``u_alloc.g_fifo[3].u_fifo
.entry_row[0][6]``, whose 485 ps input delay leaves the path four hold buffers and one AO32:

.. code-block:: text

   0.8284 v input external delay
   0.8595 v hold15800/Y (BUFx2_ASAP7_75t_L)
   0.8871 v hold15801/Y (BUFx2_ASAP7_75t_R)
   0.9214 v input9293/Y (BUFx2_ASAP7_75t_R)
   0.9646 v hold16990/Y (BUFx4_ASAP7_75t_R)
   0.9958 v hold16991/Y (BUFx2_ASAP7_75t_R)
   1.0319 v _14137_/Y (AO32x1_ASAP7_75t_L)
   0.0120   slack (MET)

.. list-table:: Release 1.1 against the grade
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff_rel4)
     - Release 1.2
   * - ``clk``
     - 0.888 ns
     - 0.8 ns
   * - setup, func SS
     - +29.8 ps
     - +12.0 ps
   * - hold, FF
     - +2.49 ps
     - +6.1 ps
   * - hold buffers in the final netlist
     - 3,210
     - 4,606
   * - clock skew, port skew
     - 52.0, 19.4 ps
     - 88.5, 31.5 ps
   * - worst slew
     - 246 ps
     - 231 ps
   * - cells at synthesis, placed
     - 44,763, 55,422
     - 44,811, 58,175
   * - SLVT share
     - 0%
     - 6.9%
   * - power at the workload, SS
     - 125.1 mW, 2.67 mW of it leakage
     - 139.3 mW, 2.88 mW of it leakage
   * - SRAMs' share of it
     - 83.5 mW
     - 92.5 mW
   * - static IR drop
     - 1.49% (9.4 mV)
     - 1.39% (8.8 mV)
   * - throughput each way
     - 576.58 Gb/s
     - 640.0 Gb/s (576.58 x 0.888 / 0.8)
   * - wire length
     - 1,164,741 um
     - 1,147,723 um

Own checks
----------

Releases 1.0 and 1.1 passed every own check, as in run signoff_rel4:

.. code-block:: text

   check_floorplan floorplan: PASS      check_floorplan place: PASS      check_bus_plan: PASS   (1.0)
   check_floorplan final: PASS                                                           (1.0 and 1.1)
   XCHECK PASS (RTL and netlist), SCAN PASS (16 chains)                                  (1.0 and 1.1)
   check_vt: PASS, SLVT is 0.00% of cells, within 28%                                    (1.0 and 1.1)
   check_clock: PASS                                                                     (1.0 and 1.1)
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um)          (1.0 and 1.1)
   check_timing_model: PASS (6 views, 37140 and 37134 figures within 2 ps)
   check_gds_dates: PASS (library and 172 structures, every date zero)                   (1.0 and 1.1)
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)   (1.0 and 1.1)

The grade (``make 1g25-check-layout 1g25-own-checks 1g25-pin-match``) missed three, which ``signoff/pending``
lists:

.. code-block:: text

   check_floorplan floorplan: PASS
   check_floorplan place: PASS
   lane guide: _08096_ on M6 at y 57.9, x 121.4 to 126.5
   FAIL: 1 guides of tile 0's egress lanes cross the keep-out or leave the strips' horizontal layers
   check_bus_plan: FAIL (1)
   check_floorplan final: PASS
   XCHECK PASS                                  (patched RTL, and the grade's routed netlist without scan_out)
   SCAN PASS                                    (16 chains of the grade's netlist)
   check_vt: PASS, SLVT is 6.88% of cells, within 28%
   1    u_tile_1.g_bank[0].u_bank.u_sram.macro      331.5     356.5     25.0  miss
   1    u_tile_1.g_bank[2].u_bank.u_sram.macro      304.4     356.5     52.1  miss
   check_clock: FAIL, 2 misses, first: SRAM u_tile_1.g_bank[0].u_bank.u_sram.macro leads its tile by 25.0 ps
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um: size, pins, supply straps,
              obstructions and pin order agree)
   check_timing_model: PASS (6 views, 37134 figures within 2 ps)
   check_gds_dates: PASS (library and 218 structures, every date zero)
   func SS setup: 9.7076 ps, sign-off 12.0030 ps, difference -2.2954 ps OFF
   func FF hold: 6.1415 ps, sign-off 6.1100 ps, difference +0.0315 ps ok
   shift SS setup: 153.4434 ps, sign-off 153.4430 ps, difference +0.0004 ps ok
   check_handoff_sdc: FAIL (func SS setup -2.30 ps from sign-off)
   check_pin_match: PASS (header, pins, directions, uses, pin shapes, supply straps and pin order equal)
   moved pin clk by 0.048 um:
   check_pin_match: FAIL (1 difference from the reference)          (the must-fail copy, as expected)

The other SRAMs lead their tiles by 40.1 to 46.4 ps. The hand-off SDC's miss is the reference-register gap that
release 1.1's check passed with 5 fs to spare: at SS the SDC writer's pick and sign-off's differ, and the
functional setup moves by 2.3 ps with it. The writer's pick has not been fixed. The bus-plan miss is one guide about 5 um long on a layer that
may cross the keep-out. The grade's models were also checked against the sign-off timer on sign-off's parasitics
(``make 1g25-stage-check-timing-model-signoff``, run by hand after the grade's sign-off): 6 views, 37,134 figures
within 20 ps, worst 1.12 ps optimistic and 11.26 ps pessimistic (hold at ``qm_free_valid[15]``). Writing them from
the hand-off SPEF brought the optimistic side from release 1.1's 16 ps to about 1 ps.

Layouts and GDS
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Release
     - GDS SHA-256, in this run and in the working build
   * - 1.0
     - ``9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7``
   * - 1.1
     - ``7f7faa33edc4f89aab3a5ebdb7c889367919ae13bb464724fa2541b914c8b996``
   * - 1.2
     - ``b51906c8a8cd8ee0793db8919970f395ab2a65b9e2ab105a1d097fc8cee222c7``

Releases 1.0 and 1.1 kept their hashes through every flow change of the grade. ``runs/pbuf_routed_1g25.png`` is the
grade's routed block, every signal layer at 0.2 um a pixel, drawn by ``flow/picture.tcl`` from the working build's
final DEF, which equals this run's.

Not run
-------

The bus-plan check on ECO 1's routed layout, as in run signoff_rel4. ``make check-timing-model-signoff`` on
releases 1.0 and 1.1, which this run left as they were. The SRAM leads at FF, which ``make check-clock`` does not
measure.
