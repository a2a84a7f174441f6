Release 1.3, attempt 2: SDFHx2 ingress station and launch flops
===============================================================

Run lp_a2 (commit bc03ad6's flow before its hold option) added the fourth lever to lp_a1: the 1,108 ingress station
and launch flops are SDFHx2 (``station_flop`` in ``flow/settings_1g25_lp.tcl``), not SDFHx4.

.. list-table::
   :header-rows: 1

   * - Figure
     - lp_a1
     - lp_a2
   * - power, estimate (mW)
     - 136.17
     - 135.09
   * - registers / logic / clock / hold (mW)
     - 18.44 / 20.09 / 4.97 / 0.46
     - 16.87 / 20.78 / 4.61 / 0.61
   * - hold buffers
     - 3,036
     - 4,760
   * - setup / hold at the flow's routed timing (ps)
     - +10.30 / +6.17
     - +4.34 / +3.28
   * - SLVT
     - 3.4%
     - 8.1%
   * - standard cells, area (um2)
     - 56,816, 9,692.1
     - 58,891, 9,729.5

The station flops gave 1.56 mW at the registers, of which the repeaters and larger gates behind them took back
0.69 mW in logic (0.33 mW in repair buffers). The ECO's five rounds ended at +4.34 ps, under its 10 ps target, with
more SLVT cells on the ingress paths.

The hold count rose past release 1.1's 3,210. The routing stage's hold repair padded ends that met: it found 52
endpoints that missed hold and inserted 2,707 delay cells, and its own message says that it pads ends that meet hold
narrowly too (``tools/log_excerpts.rst``, release 1.3).

Fix for attempt 3: the level's hold repair pads only the ends that miss the margin (``hold_repair_options``).
