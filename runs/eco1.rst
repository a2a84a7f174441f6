ECO 1: the core's copy of the ring reset from the ring node's synchronizer
==========================================================================

Release 1.0 synchronized the ``ring_rst_n`` pin twice, once in ``ring_clk`` for the ring node and once in ``clk``
for the packet-open bits of the ingress ports. A pulse that no ring edge sampled was missed by the ring node, while
the core's copy could still catch it, and if that copy met a core reset the packet-open bits were cleared and the
tail of every packet cut by the core reset was taken as a new packet. Release 1.1 takes the core's copy from the
ring node's own synchronized reset instead.

The reason, on release 1.0's RTL
--------------------------------

The patched bench's run ring_glitch drives a ``ring_rst_n`` pulse of 2.2 to 3.0 ns between two ring edges (at least
0.6 ns from each, and sampled by at least two core edges) inside a core reset that cuts packets on two to four
ports. ``make eco1-reason`` runs it on release 1.0's RTL, where it must fail with the bench's own verdict:

.. code-block:: text

   ERROR: build/eco1/src/tb/pbuf_tb.sv:411: edge 330: handle on lane 0 (bank 9 row 106) with no accepted cell waiting for it
   ERROR: build/eco1/src/tb/pbuf_tb.sv:416: ring edge 77: DROPS after glitch 0: register 11 reads 00000000, expected 0a110c14
   ERROR: build/eco1/src/tb/pbuf_tb.sv:416: ring edge 245: DROPS after glitch 4: register 11 reads 00000000, expected 0c130000
   BENCH FAIL (39188 errors)
   sim-must-fail: +test=ring_glitch +seed=13 failed as expected

Most of the 39,188 errors follow from the first ones. Run one trial at a time on release 1.0, the five missed
pulses fail and so do the two one-edge pulses that fall between core edges, since 1.0's copy of the pin sees none
of them while the ring node takes them. The other two one-edge pulses pass on 1.0.

The tails of the cut packets got handles as new packets and DROPS stayed 0. On release 1.1 the same run passes:
every cut packet is dropped to its last cell, the next packet gets packet ID 0 as after a core reset alone, and
BANK_MASK keeps its value.

The change
----------

The RTL change is one line of ``rtl/pbuf.sv`` in ``eco/pbuf_eco1.patch``: ``u_ring_reset_core`` takes
``!ring_reset`` (the ring synchronizer's late output, which ``test_mode`` bypasses to the pin) in place of
``ring_rst_n``. The same patch adds the bench runs ring_glitch and ring_core_overlap, and packs reset_edge with
core_reset and test_mode with reuse, so that the run list stays at sign-off's twelve.

On the layout the change is metal-only. ``eco/eco1.tcl`` reads release 1.0's final database, finds the one cell of
``u_ring_reset`` whose output leaves it (the test-mode bypass, an AO32 driving the ring node's reset) and the
inverter on that net, and moves the first stage's D pin to the inverter's output:

.. code-block:: text

   eco1: u_ring_reset_core.chain\[0\].first_stage D moves from net8724 to _12746_, the inverse of the ring reset _08986_

``net8724`` is the output of the ``ring_rst_n`` input buffer. The script destroys the wires of the two nets, holds
them to M2 to M5 (the layers on which the 1.0 route of ``net8724`` reaches the synchronizer), and routes them
again incrementally. Nothing else is placed or routed, so the detailed router took 4 seconds. The script then
writes the final database, DEF, netlist, parasitics and GDS.

Both nets lie in the south-west of the block, by the ring pins. In release 1.0, ``net8724`` ran 21.5 um west from
the input buffer at x = 115.6 um to the core synchronizer at x = 95.6 um, on M4 with M5 jogs. In the ECO's DEF it
joins only its three remaining pins, on M2 and M3 within 4.5 um, and ``_12746_`` keeps its 1.0 wires and gains a
branch from its M3 wire at (113.2, 8.3) um west on M4, with two short M5 jogs, to the D pin at (95.6, 7.6) um:

.. code-block:: text

   - _12746_ ( _20072_ Y ) ( rebuffer3862 A ) ( _16377_ A ) ( _16368_ A ) ( u_ring_reset_core.chain\[0\].first_stage D )
     NEW M4 ( 102396 8268 ) ( 113229 * )
     NEW M4 ( 97404 7692 ) ( 102396 * )
     NEW M4 ( 95589 7596 ) ( 97404 * )
     NEW M3 ( 95589 7596 ) ( * 7677 )
     NEW M2 ( 95589 7677 ) VIA23

Frozen figures
--------------

Sign-off's frozen check compares the ECO's final DEF with release 1.0's, with ports, clock tree, placement, base
layers, pins, pin order and outline kept, and M1, M6 to M9 and V5 to V8 frozen. The goals in
``signoff/pbuf_eco1.toml`` are set from what the change needs: no cell added, moved or removed, and two nets
rerouted.

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

A cell was not needed, because the QN-only flip-flops and the bypass left the ring node's reset in both
polarities, and the inverted one is what the synchronizer's first stage needs. The LEF and the pin order built from
the ECO's layout are byte for byte release 1.0's. The six timing models differ, because the ``ring_rst_n`` pin lost
one load.

Checks
------

The working runs eco1_a to eco1_e took the configuration in parts on the ECO's layout of commit 84ec221 and later:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  crossings    10 of 10 items passed
           pass synchroniser/u_ring_reset.late_n*: 1 crossings
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The crossing entry for the ring reset names its new source, the ring synchronizer's late register, and the
synchroniser scheme holds it (one foreign signal into the first stage, which feeds only the second). Equivalence
compares the ECO's netlist with the patched RTL synthesized again, and the rtl check with the patched RTL.

The own checks ran on the ECO's layout through ``make eco1-check-layout eco1-own-checks``: the floorplan check at
the routed stage, the four-state check of the patched RTL and of the ECO's routed netlist (with ``scan_out`` left
out, since stitched chains end on datapath registers), the scan shift through all 16 chains, the SLVT share, the
SRAM clock lead, the abstract and the timing models. All passed. The bus-plan check reads the placed design and its
global-route guides, which exist only at the placement stage. The ECO keeps release 1.0's placement, which the
frozen check holds, so that check was not run on the ECO's routed layout.

Figures before and after
------------------------

Both columns come from run signoff_rel4, which signed off the two releases side by side from one clean checkout
(commit 4b20b84). Release 1.0's figures there equal those of run signoff_rel3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO 1)
   * - SIGNOFF
     - PASS, 29 passed
     - PASS, 30 passed (frozen too)
   * - setup, worst (func SS / TT / FF, shift SS)
     - +29.8 / +142.4 / +201.4 / +209.7 ps
     - +29.8 / +142.4 / +201.4 / +209.7 ps
   * - hold, worst (FF; SS)
     - +2.54 ps; +22.72 ps
     - +2.49 ps; +22.68 ps
   * - slew, worst (SS)
     - 0.246 ns, no pin over 0.32 ns
     - 0.246 ns, no pin over 0.32 ns
   * - clock skew, port skew
     - 52.0 ps, 19.4 ps
     - 52.0 ps, 19.4 ps
   * - power at the workload, SS (estimate)
     - 125.12 mW
     - 125.12 mW
   * - IR drop (estimate)
     - 1.49% (9.38 mV)
     - 1.49% (9.38 mV)
   * - DRC beyond stock, router violations
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 55,422, 50.5%
     - 55,422, 50.5%
   * - wire length, vias
     - 1,164,742 um, 729,014
     - 1,164,741 um, 729,008
   * - cells at synthesis (sign-off's count)
     - 44,446
     - 44,763, from the patched RTL synthesized again
   * - mutants, control mutants, lines, branches
     - 100%, 100%, 99.6%, 99.5%
     - 100%, 100%, 99.6%, 99.5%

The worst hold slack moved by 0.05 ps. Its path was not traced. The rerouted wires' coupling and the lighter load
on the ``ring_rst_n`` input buffer are the likely causes. No other timing figure moved by more than its last digit.
The synthesized count differs because synthesis of the patched RTL took other choices elsewhere. That netlist only
serves the equivalence check, which proved the ECO's layout netlist equal to it.

What was not checked
--------------------

- The bus-plan check was not run on the routed layout (see above).
- The bench cannot drive the 1.0 power-up sequences that no longer clear the packet-open bits (design review E3),
  since they leave the bits unknown.
