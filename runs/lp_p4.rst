Release 1.3, attempt 10: the routed ECO pads hold to 5 ps
=========================================================

Run lp_p4 is the released flow: lp_p2's, with the routed ECO padding hold to 5 ps by the router's extraction and going
on while any end misses hold (``eco_hold_margin``).

.. list-table::
   :header-rows: 1

   * - Figure
     - lp_p2
     - lp_p4
   * - power, estimate (mW)
     - 134.42
     - 134.42
   * - hold buffers
     - 1,063
     - 1,112
   * - setup / hold at the flow's routed timing (ps)
     - +10.90 / +2.15
     - +10.90 / +5.12
   * - sign-off's slack check, setup / hold (ps)
     - +10.8 / -0.39 (FF)
     - +10.8 / +2.08
   * - SLVT
     - 9.4%
     - 9.4%

.. code-block:: text

   figures: period_ns=0.8 setup_slack_ns=0.010782 hold_slack_ns=0.002079

49 more delay cells took the SRAM input that missed, and the others near it, to +2.08 ps by sign-off, for 3 uW. The
release run signoff_rel7 built the same layout again from the release commit (the same GDS, ``e6c9f3b7...``) and
signed it off: SIGNOFF PASS, 134.97 mW, setup +10.8 ps at SS and hold +2.08 ps at FF.
