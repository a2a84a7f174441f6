Release 1.5: where the flow's and sign-off's hold readings part
=============================================================

At FF sign-off reads 1.7 to 4.3 ps less hold than the flow's final stage on the endpoints of run
m64_hold_readings. We built release 1.5 again (``make m64 THREADS=4``, GDS 93202622..., the released hash), ran
sign-off's timing on it (``signoff run signoff/pbuf_m64.toml --only timing --out build/hold_gap/signoff``), and
timed the same endpoints four ways with ``make m64-hold-gap M64_HOLD_GAP_SIGNOFF=build/hold_gap/signoff``
(``scripts/hold_gap.tcl``, ``scripts/hold_gap.py``): the flow's timer and sign-off's timer, each on the flow's
``final.spef`` and on sign-off's ``parasitics/FF.spef``. The flow's timer is the final stage's session with both
corners loaded, as ``scripts/hold_readings.tcl`` reads it. Sign-off's is a session of one corner in OpenSTA on
sign-off's export of the layout, with sign-off's libraries, which gave sign-off's own figures again (+2.09 ps on
``stored_row[5]`` at FF, +20.91 ps on ``stored_data[38]`` at SS, as its ``hold.rpt``).

The gap is the extraction. With sign-off's SPEF the flow's timer reads sign-off's slack within 0.07 ps, and with
the flow's SPEF sign-off's timer reads the flow's slack within 0.07 ps:

.. list-table:: Hold slack at FF, functional mode (ps)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Endpoint (register)
     - Flow
     - Sign-off
     - Flow's timer, sign-off's SPEF
     - Sign-off's timer, flow's SPEF
     - Gap from extraction
   * - ``u_tile_2.g_bank[0].u_bank.g_entry[2].stored_row[5]``
     - +6.34
     - +2.09
     - +2.13
     - +6.30
     - 4.21
   * - ``u_tile_1.g_bank[2].u_bank.forward_data[51]``
     - +5.16
     - +3.39
     - +3.45
     - +5.11
     - 1.71
   * - ``u_tile_1.g_bank[2].u_bank.forward_data[28]``
     - +5.39
     - +3.50
     - +3.57
     - +5.32
     - 1.82
   * - ``u_tile_3.g_bank[2].u_bank.g_entry[1].stored_data[38]``
     - +7.23
     - +6.41
     - +6.40
     - +7.24
     - 0.83
   * - ``u_handle.qm_hdl_bank[10]``
     - +5.39
     - +5.13
     - +5.10
     - +5.33
     - 0.29
   * - ``u_ingress.packet_count[3][1]``
     - +5.62
     - +5.62
     - +5.61
     - +5.62
     - 0.01
   * - ``u_tile_3.g_bank[3].u_bank.g_entry[1].stored_row[7]``
     - +5.25
     - +4.88
     - +4.88
     - +5.25
     - 0.37

At SS the same split holds: the flow reads 0.1 to 5.4 ps more than sign-off (+33.58 against +28.19 ps on
``stored_row[5]``), and either timer on sign-off's SPEF lies within 0.07 ps of sign-off. Derates and clock
pessimism removal play no part. Both timers read the same SDC, whose derates are 0.95 and 1.05 on cells and nets
and 0.90 and 1.10 on the SRAM (sign-off's ``effective.sdc`` holds the same four lines), both time on-chip
variation with pessimism removal, and the removal differs by 0.02 to 0.16 ps on these paths. Corner loading plays
none either: the flow's session holds both corners and one SPEF, sign-off's one corner, and on the same SPEF
they agree within 0.07 ps at FF and 0.11 ps at SS. ASAP7 has one set of RC rules, so sign-off's ``SS.spef``,
``TT.spef`` and ``FF.spef`` are one file.

Over the whole block the flow's extraction holds 215.8 pF against sign-off's 205.3 pF (5.1% more) and 1.3% less
summed resistance, over the same 57,554 nets. On single nets the two part either way. Sign-off's worst endpoint
loses its 4.25 ps almost all on the capture clock, in the leaf net behind its entry's clock gate:

.. code-block:: text

   u_tile_2.g_bank[0].u_bank.g_entry[2].stored_row[5]$_DFF_P_: slack +6.34 flow, +2.09 sign-off
     launch clock: flow 171.05, sign-off 172.06, difference +1.01
     data path: flow 57.09, sign-off 55.80, difference -1.29
     capture clock: flow 217.34, sign-off 221.30, difference +3.96
     CRPR: flow -7.08, sign-off -7.10, difference -0.02
     library hold: flow 3.54, sign-off 3.57, difference +0.03
     launch cell u_tile_2.arrived_row[5]$_DFF_P_/QN: 35.59 flow, 34.92 sign-off, -0.67 ps; net u_tile_2._00038_ 1.36 / 1.16 fF, 354.5 / 359.3 ohm
     launch cell u_tile_2._11558_/Y: 16.70 flow, 16.15 sign-off, -0.55 ps; net u_tile_2._06129_ 6.21 / 5.92 fF, 1123.0 / 1137.7 ohm
     capture wire clkbuf_leaf_2_u_tile_2__03475_/A: 12.63 flow, 16.13 sign-off, +3.50 ps; net clknet_0_u_tile_2__03475_ 28.41 / 30.35 fF, 2567.2 / 2595.7 ohm
     capture cell clkbuf_leaf_2_u_tile_2__03475_/Y: 26.61 flow, 27.41 sign-off, +0.80 ps; net clknet_leaf_2_u_tile_2__03475_ 2.56 / 2.18 fF, 812.3 / 826.8 ohm

The data path's loads are 0.2 to 0.3 fF lighter in sign-off's extraction, so data arrives 0.28 ps earlier, and
the capture clock's leaf net is 1.9 fF heavier with its wire to the leaf buffer 3.5 ps slower, so the check
closes 3.97 ps later. The two ``forward_data`` endpoints lose 1.0 ps on their capture branch
(``clknet_0_u_tile_1__03484_``, 24.63 against 25.45 fF) and 0.7 to 0.8 ps on their data. The stages of the
clock root that launch and capture share (the ``clk`` port and ``clknet_0_clk``) move too, but pessimism
removal takes them out.

An ECO that times hold on the flow's own extraction would need a margin above the largest gap measured, 4.3 ps
at FF, so its 5 ps pad leaves sign-off 0.7 ps at best on these endpoints, and nothing bounds the gap on the
nets that were not measured. An ECO can instead read sign-off's parasitics, one file a corner by
``read_spef -corner``, as the closing notes describe for ECO rounds; the hand-off SPEF (``flow/handoff_spef.tcl``)
is the same extraction and can be made again after each round's routing. On those parasitics the flow's timer
came within 0.07 ps of sign-off at FF and 0.11 ps at SS here, so a hold margin of 1 ps covers the timers'
difference.

Not checked
-----------

- Only the seven endpoints of run m64_hold_readings were split. The gap was not measured on every endpoint, so
  its largest value over the block is unknown.
- The cause of the per-net differences inside the two extractions (network topology, via resistances) was not
  traced. Sign-off sets the kit's via resistances before extracting and the flow's final stage does not.
- TT was not timed, and the shift mode was not split.
- Sign-off ran its timing group alone (``--only timing``), so the run is no sign-off of release 1.5.
