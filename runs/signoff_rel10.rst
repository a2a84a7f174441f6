Run signoff_rel10: sign-off of release 1.6 (pbuf_eco2)
======================================================

``signoff run signoff/pbuf_eco2.toml -j 8 --record`` on the working build of commit bb10872, whose layout
``make eco2 THREADS=8`` built from the scripts of commit d4c6422; releases 1.0 and 1.1 rebuilt in the same build
to their GDS hashes (9e632067..., 7f7faa33...). The run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 262 s
   PASS  slack        36 of 36 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 1374 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... cell_area_um2=9907.9 wire_length_um=1.1886e+06 power_mw=125.33 setup_slack_ns=0.029576 hold_slack_ns=0.004282 ... cell_power_mw=41.871
   SIGNOFF PASS pbuf_eco2: 30 passed; not applicable: antenna, levels, faults, record

Goals: cell_power_mw 41.871 (at most 42.08), cells_added 1423 (1600), cells_removed 99 (150), cells_resized 7
(300), cells_moved 0 (200), nets_rerouted 1876 (2100). Clock slew 46.4 ps at TT (at most 60). The project's own
checks on the layout (``make eco2-own-checks eco2-check-layout eco2-check-deferrals-proof
eco2-check-deferrals-proof-must-fail eco2-equiv-patch``) passed, check-handoff-sdc read against this run's report.
The release GDS has SHA-256 ``70a75990e4fb769e93094a965992a46f7bd6d1070060c000806d34feaf0621cc``.

Not run: the full release run of all seven configurations from a clean checkout.
