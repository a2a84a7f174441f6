Stand-alone hand-off SDCs
=========================

The SDCs of the hand-off were plain copies of ``flow/constraints/pbuf_func.sdc`` and ``pbuf_shift.sdc``. Both
source sign-off's helper from its installation and take every port budget's reference from its procedure
``at_mean_arrival``, so no chip flow could read them. ``make handoff`` now writes each mode out from a timing
session of the final layout, and ``make check-handoff-sdc`` times the hand-off set alone against sign-off.

We copied the synthesis and layout folders of run signoff_rel3 (commit b136068, RTL 4e9d9f4) into a fresh build
folder. With ``THREADS=8``, the count in the layout's content stamps, make found the final database up to date, so
only the hand-off views were built (``make -j2``, ``PNR`` on 1 thread). The check then ran against the sign-off
report of run signoff_rel3, once on the new SDCs and once on the source SDCs (``SDC_CHECK_DIR=flow/constraints``).

Results
-------

.. code-block:: text

   func sdc: build/handoff/pbuf_func.sdc holds SDC commands only and reads no other file
   shift sdc: build/handoff/pbuf_shift.sdc holds SDC commands only and reads no other file
   func SS read: no warning or error
   func SS constrained: check_setup names 18 input ports missing set_input_delay, 16 output ports missing set_output_delay, 19 unconstrained endpoints, each timed by a bound alone (worst setup slack 315.3 ps, scan_out[6])
   func SS setup: 30.7721 ps, sign-off 29.7770 ps, difference +0.9951 ps ok
   func SS hold: 22.7248 ps, sign-off 22.7230 ps, difference +0.0018 ps ok
   func FF read: no warning or error
   func FF constrained: check_setup names 18 input ports missing set_input_delay, 16 output ports missing set_output_delay, 19 unconstrained endpoints, each timed by a bound alone (worst setup slack 614.4 ps, scan_out[6])
   func FF setup: 201.4379 ps, sign-off 201.3630 ps, difference +0.0749 ps ok
   func FF hold: 2.4962 ps, sign-off 2.5370 ps, difference -0.0408 ps ok
   shift SS read: no warning or error
   shift SS constrained: check_setup names 2 input ports missing set_input_delay, 3 unconstrained endpoints, each timed by a bound alone (worst setup slack 209.7 ps, rst_n)
   shift SS setup: 209.7355 ps, sign-off 209.7350 ps, difference +0.0005 ps ok
   shift SS hold: 22.7248 ps, sign-off 22.7230 ps, difference +0.0018 ps ok
   shift FF read: no warning or error
   shift FF constrained: check_setup names 2 input ports missing set_input_delay, 3 unconstrained endpoints, each timed by a bound alone (worst setup slack 508.0 ps, rst_n)
   shift FF setup: 508.0058 ps, sign-off 508.0060 ps, difference -0.0002 ps ok
   shift FF hold: 2.4962 ps, sign-off 2.5370 ps, difference -0.0408 ps ok
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)

On the source SDCs the same check failed:

.. code-block:: text

   func sdc: flow/constraints/pbuf_func.sdc line 28: source /opt/signoff/sdc.tcl reads a file outside the hand-off set
   func sdc: flow/constraints/pbuf_func.sdc line 29: at_mean_arrival is not an SDC command
   func sdc: flow/constraints/pbuf_func.sdc line 34: {*}$core expands a Tcl list, which SDC has no form for
   ...
   func SS setup: 73.5625 ps, sign-off 29.7770 ps, difference +43.7855 ps OFF
   func SS hold: 37.7367 ps, sign-off 22.7230 ps, difference +15.0137 ps OFF
   ...
   shift SS setup: 202.5232 ps, sign-off 209.7350 ps, difference -7.2118 ps OFF
   check_handoff_sdc: FAIL (func: 17 findings in flow/constraints/pbuf_func.sdc, which is not plain SDC; shift: 11 findings in flow/constraints/pbuf_shift.sdc, which is not plain SDC; func SS setup +43.79 ps from sign-off; ...)

This machine has the helper, so the source SDCs could still be read. Outside a layout session, where
``clock_tree_built`` is not set, the helper leaves the clocks ideal and returns ``-clock CLK`` alone, so every
budget counts from the ideal edge. That is why all eight slacks moved, by up to 43.8 ps.

The check was also seen to fail on a copy of the functional SDC with ``ing_data[0]`` misspelt in its two input
delays (two read warnings, and ``ing_data[0]`` and ``u_ingress.port_data[0]$_DFF_P_/D`` without setup slack), and
on a missing sign-off report.

How the SDCs are written
------------------------

``at_mean_arrival CLK`` returns ``-clock CLK -reference_pin PIN`` once the tree is built. PIN is the clock pin of
the register, neither a macro nor a clock gate, whose arrival midway between early and late lies nearest that
clock's mean over all registers, at every corner of the session. ``flow/handoff_sdc.tcl`` reads the final layout
with scenes for SS, TT and FF, the hand-off SPEF, and the source SDC, so that the helper resolves each reference
for all three corners at once, and writes the mode out with ``write_sdc``. We compared the result with the
constraints that sign-off's own sessions held (its ``effective.sdc`` of each mode and corner): line for line the
same, 4,615 lines in the functional mode and 4,677 in shift, apart from the reference pins.

The writer lost nothing of the timing, but named the slow library in all 787 ``set_driving_cell`` lines of a mode,
which a session at FF refused (STA-0115). It also wrote no units and no analysis type. The script removes the
library, adds ``set_units -time ps -capacitance fF`` and ``set_operating_conditions -analysis_type
on_chip_variation``, and puts its own first line in place of the writer's. A second session on 2 threads wrote the
same bytes. Both files are committed in ``views/`` under sign-off's rebuilt check, which passed with them (``PASS
rebuilt 10 of 10 items passed``).

Sign-off picks the reference register at each corner on its own, and the hand-off one register for all three:

.. list-table:: Reference registers of ``clk`` (clock pins)
   :header-rows: 1
   :widths: 24 46 30

   * - Corner
     - Sign-off
     - Arrival there, early / late (ps)
   * - SS
     - ``u_egress_station_l1.out_data[101]$_DFF_P_``
     - 295.872 / 345.092
   * - FF
     - ``u_tile_0.own_data[253]$_DFF_P_``
     - 179.078 / 205.921
   * - SS, hand-off
     - ``u_tile_1.g_bank[0].u_bank.head[1]$_DFFE_PP_``
     - 296.992 / 344.097
   * - FF, hand-off
     - same
     - 178.891 / 205.846

Both registers lie at the mean by their midpoint, but the hand-off one arrives 0.995 ps earlier on its late side
at SS. Input budgets start that much earlier, which is exactly the difference on functional setup at SS
(``qm_free_valid[7]``, as in sign-off), and likewise 0.075 ps at FF. The hold differences come from the early
sides of the ``ring_clk`` references in the same way (0.002 ps at SS, 0.041 ps at FF). The shift setups, which a
reset path sets, agree within 0.001 ps.

Parasitics
----------

The hand-off SPEF was a copy of ``final.spef``, which the router extracts itself. On the same netlist and SDC in
OpenSTA, it alone moved the worst slacks by up to 9 ps:

.. list-table:: Worst slacks in OpenSTA with the new hand-off SDCs (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode, corner, check
     - router's SPEF
     - hand-off SPEF
     - sign-off
   * - func SS setup
     - 28.944
     - 30.772
     - 29.777
   * - func SS hold
     - 23.972
     - 22.725
     - 22.723
   * - func FF setup
     - 198.980
     - 201.438
     - 201.363
   * - func FF hold
     - 3.071
     - 2.496
     - 2.537
   * - shift SS setup
     - 218.352
     - 209.736
     - 209.735
   * - shift FF setup
     - 516.951
     - 508.006
     - 508.006

Sign-off extracts afresh with OpenROAD from the final DEF, with the kit's rules and the via resistances of the kit's
RC settings (17.2 ohm on V1 to V3, down to 6.3 ohm on V8), which the technology LEF leaves at 0. The router's own
extraction builds other networks, with 222.2 pF of wire capacitance against 211.9 pF (4.9% more) and 1.3% less
resistance. On the shift reset path, the stage from ``rebuffer7`` over its 35 fF net to ``rebuffer6`` alone is 4.4
ps shorter with it. ``flow/handoff_spef.tcl`` now extracts the hand-off SPEF as sign-off does, and the file equals
sign-off's ``SS.spef`` byte for byte but for its date, which is blanked. Sign-off's SS, TT and FF files are the same
file, so one SPEF still serves every corner.

Timer and libraries
-------------------

The check runs its sessions in OpenSTA, the timer of sign-off, on the hand-off netlist, SPEF and SDC and the kit's
Liberty of the corner with the SRAM's, without LEF. Run in the layout tool (``SDC_CHECK_STA`` set to ``$(PNR)``),
the same check failed on one figure:

.. code-block:: text

   func SS setup: 30.5345 ps, sign-off 29.7770 ps, difference +0.7575 ps ok
   func FF setup: 201.0476 ps, sign-off 201.3630 ps, difference -0.3154 ps ok
   shift SS setup: 211.2104 ps, sign-off 209.7350 ps, difference +1.4754 ps OFF
   shift FF setup: 508.1760 ps, sign-off 508.0060 ps, difference +0.1700 ps ok
   check_handoff_sdc: FAIL (shift SS setup +1.48 ps from sign-off)

That path (``rst_n`` to ``u_egress_station_l3.out_valid$_DFF_P_``, no reference register on it) came out 1.4 ps
shorter, from cell delays up to 0.7 ps apart on the same loads. The layout tool's delay calculation is its own,
and no other one can be chosen in it.

In OpenSTA the kit's sequential views cost the shift mode its gated clocks. The clock arc of the kit's clock gate
has the condition ``(ENA) + (!ENA * SE)``, and OpenSTA drops that arc where ``SE`` is held at 1, so ``check_setup``
found 8,579 unconstrained endpoints in shift at SS. Sign-off reads copies of the views without that line, and so do
the check's sessions (``build/own/liberty``). Then ``check_setup`` names 3, as in the layout tool.

``check_setup`` also names ports without a budget and the registers behind them. In the functional mode these are
the resets and ``scan_in`` (18 inputs), ``scan_out`` (16 outputs) and the first register behind each (19
endpoints), in shift the two resets and their three synchronizer inputs. The constraints bound all of them by
``set_max_delay`` with no hold check, so the check accepts each one that has a setup slack and fails any without.

Not checked
-----------

- TT was not timed, and the slacks are compared as each mode's worst setup and hold, not path by path.
- The functional setup at SS passed with 5 fs to spare. The margin comes from the two reference registers above,
  so another layout, such as an ECO, can miss the 1 ps with correct constraints.
- The check reads the kit's sequential views with the clock-gate condition removed, not the views as shipped.
- No chip timer other than OpenSTA has read the SDCs.
- The timing models are still written from the router's ``final.spef``.
