Release 1.5: the flow's and sign-off's readings of hold
=======================================================

Release 1.4's flow read -0.06 ps of hold at FF on ``qm_rd_row[31]`` in its final report, where its routed ECO had
read +4.69 ps and sign-off +2.89 ps. The kit's extraction rules hold one model, so one SPEF serves every corner in
the flow as in sign-off; the difference came from the port budgets. They count from a reference register whose clock
arrival lies nearest the mean at every corner, chosen when the constraints are read. The routed ECO reads the
constraints again after each extraction, but the final stage read them before its extraction, on unextracted wires,
and so timed the ports against another register. The final stage now reads them again on its extracted wires
(``flow/finish.tcl``), as sign-off reads them. On release 1.4's layout, which run signoff_rel9 built again to the
same GDS, the flow's final report now reads +4.69 ps of hold at FF, its routed ECO's figure.

On release 1.5's layout (the layout of run m64_tap_reach, which run signoff_rel9 built again), the flow's final
report reads +5.16 ps of hold at FF and +22.35 ps at SS, the same as its routed ECO's last extraction, with no end
under zero. Both readings of the worst endpoints, in the functional mode; the flow's figures are those of
``make m64-hold-readings`` (``scripts/hold_readings.tcl``) on the final database and its SPEF, which repeat the final
report's, and sign-off's are its slack check's reports. The flow does not time TT.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Corner
     - Endpoint (register)
     - Flow (ps)
     - Sign-off (ps)
   * - FF
     - ``u_tile_2.g_bank[0].u_bank.g_entry[2].stored_row[5]``, sign-off's worst
     - +6.34
     - +2.09
   * - FF
     - ``u_tile_1.g_bank[2].u_bank.forward_data[51]``, the flow's worst
     - +5.16
     - +3.4
   * - FF
     - ``u_tile_1.g_bank[2].u_bank.forward_data[28]``
     - +5.39
     - +3.5
   * - SS
     - ``u_tile_3.g_bank[2].u_bank.g_entry[1].stored_data[38]``, both worst
     - +22.35
     - +20.9
   * - SS
     - ``u_handle.qm_hdl_bank[10]``
     - +24.15
     - +23.0
   * - SS
     - ``u_ingress.packet_count[3][1]``
     - +24.99
     - +24.9
   * - SS
     - ``u_tile_3.g_bank[3].u_bank.g_entry[1].stored_row[7]``
     - +25.92
     - +25.2
   * - TT
     - ``u_tile_2.g_bank[0].u_bank.g_entry[2].stored_row[5]``, sign-off's worst
     - not timed
     - +12.1

At FF sign-off reads 1.7 to 4.3 ps less than the flow on the same endpoints, at SS 0.1 to 1.5 ps less, from its own
extraction of the same wires. The routed ECO pads hold to 5 ps on its own extraction, so that margin covers the
difference at this layout; sign-off's worst is +2.09 ps at FF.

A first version of the script read the SPEF before the constraints had defined the scenes, and the fast scene then
had no parasitics: it read -0.92 ps on ``u_handle.qm_hdl_bank[10]`` at FF. The script now defines the scenes first.
