Release 1.2: whole sign-off of the three configurations after the grade's fixes
==============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 5578591, with the specification's
limits beside it and an empty ``build/``. It synthesized the RTL and laid out release 1.0 to GDS, applied ECO 1 to
its final database and synthesized the patched RTL again, laid out the 1.25 GHz grade from the patched RTL to GDS,
built the hand-off views of all three, and ran ``signoff run`` with ``--record`` in two lanes: the grade and then
release 1.0 in one, ECO 1 in the other. It then ran the project's own checks on the three layouts. The layouts and
views took about 22 minutes, the sign-off lanes 65 and the own checks 13. make printed no error: every sign-off
run and every own check passed, and each must-fail copy failed as it should.

Commit 5578591 differs from release run signoff_rel5's commit 751e712 in the grade alone: the bus-plan check reads
a scan link through placement's repeaters (run g25_bus_plan_scan), the grade's routed ECO measures and mends the
SRAM clock leads (run g25_sram_leads), and the grade's hand-off SDC takes the reference registers whose slacks come
nearest sign-off's at each corner (run handoff_reference).

.. code-block:: text

   SIGNOFF PASS pbuf_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

The grade's checks, in the order they ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  goals        8 of 8 items passed
   figures: write_gbps_1g25=640 read_gbps_1g25=640 power_mw=139.34 period_ns=0.8 setup_slack_ns=0.012024
            hold_slack_ns=0.003277 synth_cells=44811

ECO 1's frozen check passed 16 of 16 items and its goals 13 of 13. Releases 1.0 and 1.1 gave the figures of run
signoff_rel5 again (setup +29.8 ps at SS, hold +2.54 and +2.49 ps at FF). The N/A items are the kit's missing
antenna rules, no hardened sub-block, no planted fault, the record, which this run wrote rather than compared
(``runs/signoff.csv`` holds the three configurations), and the frozen table that only the ECO has.

The grade's figures
-------------------

.. list-table:: Sign-off of the grade, out folder ``build/signoff/pbuf_1g25``
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func SS
     - +12.0
     - +21.4
   * - func TT
     - +94.9
     - +14.3
   * - func FF
     - +138.4
     - +3.3
   * - shift SS
     - +153.4
     - +21.4
   * - shift TT
     - +306.2
     - +14.3
   * - shift FF
     - +381.7
     - +3.3

The worst setup path at SS is again a queue-manager input, now ``qm_free_row[4]`` into ``u_alloc.g_fifo[0].u_fifo
.entry_row[0][4]``, behind three hold buffers, the input buffer and one AO32:

.. code-block:: text

   0.8287 v input external delay
   0.8664 v hold13646/Y (BUFx2_ASAP7_75t_R)
   0.9059 v hold16969/Y (BUFx4_ASAP7_75t_R)
   0.9474 v hold16970/Y (BUFx4_ASAP7_75t_R)
   0.9891 v input9314/Y (BUFx2_ASAP7_75t_R)
   1.0316 v _14016_/Y (AO32x1_ASAP7_75t_L)
   0.0120   slack (MET)

The worst hold, at FF in both modes, is an input of tile 1 bank 0's SRAM, whose clock buffer the ECO moved to
another tree net and a larger size to bring its lead at SS from 25.0 to 34.6 ps:

.. code-block:: text

   0.1759 ^ u_tile_1.g_bank[0].u_bank.g_entry[0].stored_data[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2558 v u_tile_1.g_bank[0].u_bank.u_sram.macro/wd_in[78] (fakeram_256x128)
   0.1938 ^ sram_clock_buffer_4/Y (BUFx6f_ASAP7_75t_L)
   0.2050 ^ u_tile_1.g_bank[0].u_bank.u_sram.macro/clk (fakeram_256x128)
   0.0500    0.2525   library hold time
   0.0033   slack (MET)

.. list-table:: The grade in release runs signoff_rel5 and signoff_rel6
   :header-rows: 1

   * - Figure
     - signoff_rel5 (751e712)
     - signoff_rel6 (5578591)
   * - setup, func SS
     - +12.0 ps
     - +12.0 ps
   * - hold, FF
     - +6.1 ps
     - +3.3 ps
   * - hold buffers in the final netlist
     - 4,606
     - 4,606
   * - clock skew, port skew
     - 88.5, 31.5 ps
     - 91.3, 31.9 ps
   * - worst slew
     - 231 ps
     - 231 ps
   * - cells at synthesis, placed
     - 44,811, 58,175
     - 44,811, 58,175
   * - SLVT share
     - 6.9%
     - 6.9%
   * - power at the workload, SS
     - 139.3 mW, 2.88 mW of it leakage
     - 139.3 mW, 2.88 mW of it leakage
   * - SRAMs' share of it
     - 92.5 mW
     - 92.5 mW
   * - static IR drop
     - 1.39% (8.8 mV)
     - 1.39% (8.8 mV)
   * - wire length
     - 1,147,723 um
     - 1,147,770 um
   * - SRAM clock lead at SS (``make check-clock``)
     - 25.0 to 52.1 ps, two outside 40 +- 10
     - 34.6 to 48.1 ps, all within

Release 1.1's figures stand beside the grade's in ``runs/signoff_rel5.rst`` and the README.

Own checks
----------

Releases 1.0 and 1.1 passed every own check:

.. code-block:: text

   check_floorplan floorplan: PASS      check_floorplan place: PASS      check_bus_plan: PASS   (1.0)
   check_floorplan final: PASS                                                           (1.0 and 1.1)
   XCHECK PASS (RTL and netlist), SCAN PASS (16 chains)                                  (1.0 and 1.1)
   check_vt: PASS, SLVT is 0.00% of cells, within 28%                                    (1.0 and 1.1)
   check_clock: PASS                                                                     (1.0 and 1.1)
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um)          (1.0 and 1.1)
   check_timing_model: PASS (6 views, 37140 and 37134 figures within 2 ps)
   check_gds_dates: PASS (library and 172 structures, every date zero)                   (1.0 and 1.1)
   func SS setup: 30.7721 ps, sign-off 29.7770 ps, difference +0.9951 ps ok              (1.0 and 1.1)
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)   (1.0 and 1.1)

The grade (``make 1g25-check-layout 1g25-own-checks 1g25-pin-match``) passed every one:

.. code-block:: text

   check_floorplan floorplan: PASS
   check_floorplan place: PASS
   ok: tile 0's egress lanes pass the keep-out column in the north and south strips, 0 guides
   check_bus_plan: PASS
   check_floorplan final: PASS
   lane guide: _06588_ on M6 at y 60.8, x 119.2 to 124.2                  (the must-fail copy, as expected)
   check_bus_plan: FAIL (1)
   XCHECK PASS                                  (patched RTL, and the grade's routed netlist without scan_out)
   SCAN PASS                                    (16 chains of the grade's netlist)
   check_vt: PASS, SLVT is 6.89% of cells, within 28%
   clk, all sinks              15774    294.8    343.2    403.7    108.9       60.5
   clk, port registers          1612    307.9    334.1    359.5     51.6       35.3
   1    u_tile_1.g_bank[0].u_bank.u_sram.macro      322.9     357.6     34.6
   2    u_tile_2.g_bank[0].u_bank.u_sram.macro      296.0     344.1     48.1
   check_clock: PASS
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um: size, pins, supply straps,
              obstructions and pin order agree)
   check_timing_model: PASS (6 views, 37134 figures within 2 ps)
   check_gds_dates: PASS (library and 218 structures, every date zero)
   func SS setup: 11.7585 ps, sign-off 12.0240 ps, difference -0.2655 ps ok
   func SS hold: 21.3534 ps, sign-off 21.3530 ps, difference +0.0004 ps ok
   func FF setup: 138.0137 ps, sign-off 138.4190 ps, difference -0.4053 ps ok
   func FF hold: 3.2774 ps, sign-off 3.2770 ps, difference +0.0004 ps ok
   shift SS setup: 153.3978 ps, sign-off 153.3980 ps, difference -0.0002 ps ok
   shift FF setup: 381.7164 ps, sign-off 381.7160 ps, difference +0.0004 ps ok
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)
   check_pin_match: PASS (header, pins, directions, uses, pin shapes, supply straps and pin order equal)
   moved pin clk by 0.048 um:
   check_pin_match: FAIL (1 difference from the reference)          (the must-fail copy, as expected)

The SRAM leads are those of run g25_sram_leads, measured on the same layout, all 16 between 34.6 and 48.1 ps. The
hand-off SDC's worst functional setup at SS now lies 0.27 ps from sign-off's, where run signoff_rel5's lay 2.30 ps
off; releases 1.0 and 1.1 keep the writer's own register and pass with 5 fs to spare, as before.

The grade's models were also checked against the sign-off timer on sign-off's parasitics
(``make 1g25-stage-check-timing-model-signoff THREADS=8``, run by hand in the same clone after the release run):

.. code-block:: text

   ok views/1g25/pbuf_func_SS.lib (pbuf): 6172 figures, worst optimistic 0.28 ps (scan_out[14] early rise from
      clk), worst pessimistic 11.15 ps (qm_free_valid[15] hold fall from clk)
   ok views/1g25/pbuf_shift_SS.lib (pbuf): 6206 figures, worst optimistic 1.12 ps (rst_n setup fall from clk),
      worst pessimistic 11.14 ps (qm_free_valid[15] hold fall from clk)
   check_timing_model: PASS (6 views, 37134 figures within 20 ps)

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
     - ``4e8402ce509e00803eaab3f54fb7d5533c2d6db089a8d1a8895306f0d127e9af``

Releases 1.0 and 1.1 kept their hashes. The grade's GDS differs from run signoff_rel5's (``b51906c8...``) through the
routed ECO's SRAM-lead rounds; the working build's placement and guides, from the same flow, were equal to
signoff_rel5's byte for byte (run g25_bus_plan_scan). ``runs/pbuf_routed_1g25.png`` is
the grade's routed block, every signal layer at 0.2 um a pixel, drawn by ``flow/picture.tcl`` from the working
build's final DEF, whose GDS has this run's hash.

Not run
-------

The bus-plan check on ECO 1's routed layout, as in run signoff_rel4. ``make check-timing-model-signoff`` on
releases 1.0 and 1.1, which this run left as they were. The SRAM leads at FF, which ``make check-clock`` does not
measure.
