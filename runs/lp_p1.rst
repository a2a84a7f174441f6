Release 1.3, attempts 7 to 9: power-priced placement and repair
===============================================================

Runs lp_p1 to lp_p3 took lp_a6's flow and had placement and every repair price the power of a test of the ports:
2,000 cycles of the workload's measured window, written by the simulator from the RTL (``grade/power_ports.sv``)
and read by the layout tool at the start of the placement, clock tree, routing and ECO stages. lp_p1 is lp_a6's flow
with the pricing, lp_p2 also leaves out the slew repair after power recovery, and lp_p3 weighs 1% of power as 1.5% of
area instead of the tool's 1%.

.. list-table::
   :header-rows: 1

   * - Figure
     - lp_a6
     - lp_p1
     - lp_p2
     - lp_p3
   * - power, estimate (mW)
     - 135.38
     - 134.41
     - 134.42
     - 134.50
   * - registers / logic / clock / hold (mW)
     - 16.92 / 21.29 / 4.62 / 0.28
     - 16.92 / 20.45 / 4.67 / 0.17
     - 16.93 / 20.45 / 4.67 / 0.17
     - 16.97 / 20.27 / 4.85 / 0.17
   * - hold buffers
     - 1,358
     - 1,070
     - 1,063
     - 940
   * - setup / hold at the flow's routed timing (ps)
     - +9.32 / +2.33
     - +11.31 / +2.12
     - +10.90 / +2.15
     - +11.89 / +1.54
   * - SLVT
     - 6.6%
     - 9.4%
     - 9.4%
     - 4.7%
   * - clock tree buffers, skew at the tree stage
     - 956, 40.1 ps
     - 950, 50.0 ps
     - 950, 50.0 ps
     - 1,112, 48.4 ps

The pricing took 0.84 mW off the logic, and the three priced layouts lie within 0.09 mW of each other, where the
unpriced ones had spread over 1.67 mW. The slew repair after recovery changed nothing that the routed ECO did not
do anyway (lp_p1 against lp_p2), and the heavier price moved power from the logic into the tree.

Sign-off on lp_p2's layout (``signoff run signoff/pbuf_1g25_lp.toml --only`` with the slack, power, electrical,
placement, grid, macros, crossings, rtl and structure checks, among others) passed all of them but hold at FF:

.. code-block:: text

   PASS  power        4 of 4 items passed
   fail hold/func/FF: -0.00039 ns (at least 0), u_tile_2.g_bank[0].u_bank.g_entry[0].stored_data[15]$_DFF_P_/QN
        to u_tile_2.g_bank[0].u_bank.u_sram.macro/wd_in[15]; 1 of 34150 endpoints miss, by 0.00039 ns in all

Its power by sign-off is 134.97 mW, 0.55 mW over the estimate's 134.42 (0.41%), mostly in the SRAM pins' switching,
which the estimate counts only while their data is known. The routed ECO had padded hold to the flow's 2 ps
margin by the router's extraction, and with padding only at the missing ends many ends sit just above that margin,
so the one SRAM input that sign-off's extraction reads faster missed. The release's flow (run lp_p4) pads to 5 ps
in the routed ECO.
