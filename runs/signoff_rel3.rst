Release 1.0: whole sign-off from a clean checkout
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff THREADS=8`` ran on a clean clone of
commit b136068 (RTL 4e9d9f4, ``DEFER_DEPTH`` 3). The first synthesized, laid out the block to GDS, built the hand-off
views, ran every check of ``signoff run signoff/pbuf.toml`` (about 70 minutes) with ``--record``, and then the
project's own checks. Both make calls ended with status 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lines left out above (size, structure, design, crossings, grid, placement, macros, parasitics, corners,
exceptions, constrained, sdc) passed too. The N/A items are the kit's missing antenna rules, no frozen ECO, no
hardened sub-block, no planted fault, and the record, which this run wrote (``runs/signoff.csv``) rather than
compared.

Own checks and view checks
--------------------------

.. code-block:: text

   check_floorplan floorplan: PASS
   check_floorplan place: PASS
   check_bus_plan: PASS
   XCHECK PASS                                  (RTL and synthesized netlist)
   scan: chain 15 on ring_clk   184 flops, marker after   184 shifts, 256-bit pattern passed
   SCAN PASS                                    (16 chains of the final netlist)
   check_vt: PASS, SLVT is 0.00% of cells, within 28%
   check_clock: PASS                            (SRAM leads 30.3 to 49.0 ps)
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um: size, pins, supply straps,
              obstructions and pin order agree)
   check_timing_model: PASS (6 views, 37140 figures within 2 ps)
   handoff: 15 views, 1556 LEF pins equal to the netlist's ports

Sign-off's rebuilt check found the committed LEF, pin order and six timing models equal to those built from this
layout. The layout is the same, DEF for DEF from the clock tree on, as that of run closure_c2, and the views are
byte for byte the same.

The GDS of the release (``build/pnr/final.gds``, copied to ``build/handoff/pbuf.gds``) has SHA-256
``bba17d23b233fc7d3300c63c6716acc4591f50b596de076f3e70fd27406798d3``. It is not committed.

Figures against the last whole sign-off
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_rel1 (28487d6)
     - signoff_rel3 (b136068)
   * - verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS
   * - setup slack, func SS / TT / FF
     - +19.4 / +144 / +203 ps
     - +29.8 / +142 / +201 ps
   * - setup slack, shift SS
     - +201 ps
     - +210 ps
   * - hold slack, FF / TT / SS
     - +2.4 / n/a / +10.3 ps
     - +2.5 / +10.2 / +22.7 ps
   * - slew pins over 0.32 ns
     - 2 (0.378 ns)
     - 0 (0.246 ns worst)
   * - clock skew, port skew
     - 60.7 ps, 26.3 ps
     - 52.0 ps, 19.4 ps
   * - mean clock arrival at SS
     - n/a
     - 320.5 ps
   * - hold buffers in the routed block
     - about 11,000
     - 3,210
   * - placed standard cells, utilization
     - 64,957, 51.4%
     - 55,422, 50.5%
   * - cells at synthesis
     - 42,229
     - 44,446
   * - die
     - 365.4 x 182.8 um, 66,795 um2
     - 365.0 x 182.8 um, 66,716 um2
   * - power at the workload, SS
     - 123.6 mW
     - 125.1 mW (SRAMs 83.5, internal 69.0, switching 21.4, leakage 2.7)
   * - static IR drop
     - 1.19% (7.5 mV)
     - 1.49% (9.4 mV)
   * - wire length
     - 1.22 m
     - 1.16 m
   * - DRC beyond stock, router markers
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 99.6% / 94.4%
     - 99.6% / 99.5%
   * - mutants killed, all / control
     - 96.7% / 95.0%
     - 96.7% / 100%
   * - own checks failed
     - check-clock, check-layout
     - none

Power and IR drop rest on the SRAM's typical-only view and the specified 2 mW for each SRAM, so both are estimates,
and the activity comes from a run without cell delays. The IR drop rose from 1.19% to 1.49%, still half of the 3%
limit. Its cause was not looked into. One mutant survives, as before (``rtl/pbuf_alloc.sv`` line 285, in the
idle-candidate choice of group 1).

What went unchecked
-------------------

Sign-off does not judge the block's timing models or abstract against its layout: the two own checks above stand
in. No chip-level route has used the abstract, and the timing models were compared with the sign-off timer at SS in
the functional mode only. Chip-level timing across the block is not part of this run.
