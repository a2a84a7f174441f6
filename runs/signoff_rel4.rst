Release 1.1: whole sign-off of both releases from a clean checkout
==================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then ``make handoff eco1-handoff THREADS=8`` ran on a clean
clone of commit 4b20b84, with the specification's limits beside it. The first synthesized the RTL and laid out
release 1.0 to GDS, applied ECO 1 to its final database, synthesized the patched RTL again, built both releases'
hand-off views, ran ``signoff run`` on ``signoff/pbuf.toml`` and ``signoff/pbuf_eco1.toml`` side by side with
``--record`` (55 minutes for both), and then the project's own checks on both layouts. Both make calls ended with
status 0.

.. code-block:: text

   SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

For ``pbuf_eco1`` the frozen check is among the passed:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  goals        12 of 12 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

Every other check of both configurations passed too: lock, design, size, structure, bench, coverage, mutants,
gatesim, rtl, placement, grid, macros, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions. The N/A items are the kit's missing antenna rules, no hardened
sub-block, no planted fault, the record, which this run wrote (``runs/signoff.csv`` now holds both configurations)
rather than compared, and for release 1.0 the frozen table that only the ECO has.

Own checks
----------

Release 1.0 (``make check-layout check-layout-final own-checks``):

.. code-block:: text

   check_floorplan floorplan: PASS
   check_floorplan place: PASS
   check_bus_plan: PASS
   check_floorplan final: PASS
   XCHECK PASS                                  (RTL and synthesized netlist)
   SCAN PASS                                    (16 chains of the final netlist)
   check_vt: PASS, SLVT is 0.00% of cells, within 28%
   check_clock: PASS
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um: size, pins, supply straps,
              obstructions and pin order agree)
   check_timing_model: PASS (6 views, 37140 figures within 2 ps)
   check_gds_dates: PASS (library and 172 structures, every date zero)
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)

ECO 1 (``make eco1-check-layout eco1-own-checks``):

.. code-block:: text

   check_floorplan final: PASS
   XCHECK PASS                                  (patched RTL, and the ECO's routed netlist without scan_out)
   SCAN PASS                                    (16 chains of the ECO's netlist)
   check_vt: PASS, SLVT is 0.00% of cells, within 28%
   check_clock: PASS
   check_lef: PASS (1556 signal pins, 51 grid straps, die 364.986 x 182.79 um: size, pins, supply straps,
              obstructions and pin order agree)
   check_timing_model: PASS (6 views, 37134 figures within 2 ps)
   check_gds_dates: PASS (library and 172 structures, every date zero)
   func SS setup: 30.7721 ps, sign-off 29.7770 ps, difference +0.9951 ps ok
   func FF hold: 2.4706 ps, sign-off 2.4880 ps, difference -0.0174 ps ok
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)

The ECO's timing models have two figures fewer in the functional mode, because ``ring_rst_n`` no longer reaches a
``clk`` register there. The bus-plan check was not run on the ECO's routed layout, since it reads the placed
design and its route guides, which the ECO takes unchanged from release 1.0.

``make handoff eco1-handoff`` found 15 views for each release, with the LEF pins equal to the netlist's ports.

Layouts and GDS
---------------

The final DEFs of both releases are byte for byte those of the working build in which ECO 1 was developed, and so
are the GDS files, which are now written with zero dates:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Release
     - GDS SHA-256, in this run and in the working build
   * - 1.0
     - ``9e63206798e6752a093056b7cdaa005e8b0a93687a79e301b19367dbdc68a9b7``
   * - 1.1
     - ``7f7faa33edc4f89aab3a5ebdb7c889367919ae13bb464724fa2541b914c8b996``

Release 1.0's figures equal those of run signoff_rel3 to the last digit, and ECO 1's are compared with them in the
record of ECO 1.

Not run
-------

``make check-timing-model-signoff`` (all six models against the sign-off timer, 20 ps) is outside ``make signoff``
and was run on release 1.0 only (run models_signoff). The bus-plan check on the ECO's layout, as above.
