First whole sign-off of a routed block
======================================

The first routed layout (RTL commit ba9cdc1, layout scripts of commit f463bd7, no ECO stage yet) was copied with
its netlists into a checkout of commit 516611a and run through every check with ``signoff run signoff/pbuf.toml``
(6 cores, 66 minutes). 26 checks passed. Three failed:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
         fail registers: 2191 of 15880 registers' next states differ from the synthesised netlist
   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 364 pins over; worst u_tile_2.own_data[289]$_DFF_P_/SE 0.468 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ing_valid[1]
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pbuf: run once with --record, and commit it

The equivalence failure was in the run's inputs, not in the design. The synthesized netlist in that checkout had
been made again from newer RTL (commit 4d548f5) after the layout was built, so the register pairs did not match.
The ``rtl`` check, which compares the final netlist with the RTL itself, passed. A clean run from one checkout
(`signoff_rel1 <signoff_rel1.rst>`_) cannot have that mismatch.

The slew misses were the scan enable's SE pins (320 of 364) and lane wires whose detailed routes came out longer
than their global ones. ``scan_en`` is held by case analysis in both modes, so no repair had looked at its net. The
port fault was a repair gate hung on ``ing_valid[1]`` beside the port's own buffer. The ECO stage that fixed both is
described in `pnr_route_01 <pnr_route_01.rst>`_. The record error needs one run with ``--record``, which run rel1
made.

.. list-table:: Main figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +33.9 ps
   * - hold slack, func FF
     - +4.8 ps
   * - clock skew, port skew
     - 55.6 ps, 26.5 ps
   * - static IR drop
     - 1.24% (7.8 mV)
   * - power (workload)
     - 123.8 mW, 83.4 mW of it in the SRAMs
   * - coverage, lines and branches
     - 99.6%, 94.4%
   * - mutants caught, all and control
     - 96.7%, 95.0%
   * - router markers, DRC beyond stock
     - 0, 0

The mutation check passed its bars but left two survivors: the allocator's choice for a port that takes no cell
(``u_alloc.g_choice[1].chosen_idle``, line 285 of ``pbuf_alloc.sv``) and the test-mode bypass of tile 0's reset
(line 38 of ``pbuf_tile.sv``). The bench got two runs for them in commit 5de9e09. ``partial_load`` drives random
ingress load and fails on the first mutant, and ``test_mode`` applies core resets with ``test_mode`` high and fails
on the second. The second mutant changes no port in the functional mode, where the tile only takes its reset one
edge early at both ends while everything around it is idle or also in reset.
