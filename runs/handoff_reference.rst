Hand-off SDC: the reference registers of the 1.25 GHz grade
============================================================

Release run signoff_rel5 (commit 751e712) failed ``check-handoff-sdc`` on the grade: the hand-off SDC gave a worst
functional setup at SS of 9.71 ps, where sign-off found 12.00 ps, and the check allows 1 ps. Every other mode and
corner agreed within 0.04 ps.

Cause
-----

The port budgets count from the clock pin of the register nearest the mean clock arrival. Sign-off times one
corner a session, and its helper takes, at each corner, the register whose arrival midway between early and late
lies nearest that corner's mean. The hand-off SDC of a mode is one file for all corners, and the SDC writer took
the register nearest the mean at SS, TT and FF at once, in one session with the three corners loaded. Its register
and sign-off's lie within 0.1 ps of each other midway, but not early and late, and the port paths move with the
reference's late arrival in setup and its early arrival in hold.

On signoff_rel5's layout, with the hand-off netlist, SPEF and Liberty in OpenSTA, one corner a session (the
sessions that ``flow/handoff_reference.tcl`` runs; SRAMs and clock gates left out of the registers, as sign-off's
helper leaves them out):

.. code-block:: text

   corner  sign-off's register                                     written register (late, early vs sign-off's)
   SS      u_tile_1.own_data[8]                                    +2.29 ps, -2.56 ps
   TT      u_tile_0.g_bank[1].u_bank.g_entry[0].stored_data[1]     -0.04 ps, +0.01 ps
   FF      u_tile_0.g_bank[1].u_bank.g_entry[0].stored_data[10]    +0.04 ps, +0.03 ps

The written register is ``u_tile_0.g_bank[1].u_bank.g_entry[0].stored_data[52]``. These sessions take the same
register at each corner as sign-off's sessions did (their ``effective.sdc`` files), for ``clk`` and ``ring_clk``.
No one register comes within 1 ps of all three in both its early and late arrival: the best comes within 1.66 ps,
and within 1.45 ps at SS and FF alone.

Fix
---

The grade's hand-off (``HANDOFF_REFERENCE_PICK = slack``) takes the SDC writer's file as a first version. For each
mode and corner, ``flow/handoff_reference.tcl`` times it on the hand-off netlist, SPEF and Liberty and writes each
register's early and late arrival and the worst setup and hold of three kinds of path: from the inputs whose
budget counts from a clock's register, to the outputs that do, and all others. ``flow/handoff_reference.py``
shifts the first two kinds by a candidate register's arrival against the written one's (inputs by the late
arrival in setup and the early one in hold, outputs the other way round), and takes for each clock the register
whose worst setup and hold at SS, TT and FF come nearest those that each corner's own register gives. Releases 1.0
and 1.1 keep the writer's own register, and their committed views are unchanged.

On signoff_rel5's hand-off views (``python3 flow/handoff_reference.py`` on the six sessions' figures):

.. code-block:: text

   func mode: corner, check, worst slack with each corner's own register, with the written one, with the chosen one (ps)
   SS max 12.00 9.71 11.70
   SS min 24.30 24.30 24.30
   TT max 95.72 95.75 96.26
   TT min 14.25 14.25 14.25
   FF max 139.85 139.81 139.96
   FF min 6.11 6.14 6.68
   clk: chosen u_tile_0.arrived_data[10]; ring_clk: chosen u_ring_node.bank_mask[6]
   chosen registers come within 0.57 ps of each corner's own worst slacks
   shift mode: within 0.00 ps (clk: u_tile_0.g_bank[1].u_bank.g_entry[0].stored_data[10])

The figures for each corner's own register equal sign-off's own in signoff_rel5 (12.00, 24.30, 139.85 and 6.11 ps
at SS and FF in the functional mode). The check's own sessions on the new functional SDC, against signoff_rel5's
report, gave:

.. code-block:: text

   func SS: worst slack max 11.6998, min 24.2975   (sign-off 12.00, 24.30)
   func FF: worst slack max 139.9552, min 6.6751   (sign-off 139.85, 6.11)

The differences (0.30, 0.00, 0.11 and 0.57 ps) lie within the check's 1 ps. The bound is unchanged.

On the released layout
----------------------

Release run signoff_rel6 (commit 5578591) built the grade's layout with the SRAM-lead ECO, and the pick took its
registers afresh on that layout (``build/1g25/handoff/work/reference_func.log``):

.. code-block:: text

   SS max 12.02 8.83 11.76
   SS min 21.35 21.35 21.35
   TT max 94.87 94.47 95.25
   TT min 14.25 14.25 14.25
   FF max 138.42 138.07 138.01
   FF min 3.28 3.28 3.28
   clk: chosen u_tile_0.arrived_data[47]; ring_clk: chosen u_ring_node.bank_mask[6]
   chosen registers come within 0.41 ps of each corner's own worst slacks

The writer's own register would have missed sign-off's functional setup at SS by 3.2 ps there. ``make
1g25-own-checks`` then compared the hand-off SDC with that run's sign-off:

.. code-block:: text

   func SS setup: 11.7585 ps, sign-off 12.0240 ps, difference -0.2655 ps ok
   func SS hold: 21.3534 ps, sign-off 21.3530 ps, difference +0.0004 ps ok
   func FF setup: 138.0137 ps, sign-off 138.4190 ps, difference -0.4053 ps ok
   func FF hold: 3.2774 ps, sign-off 3.2770 ps, difference +0.0004 ps ok
   shift SS setup: 153.3978 ps, sign-off 153.3980 ps, difference -0.0002 ps ok
   shift FF setup: 381.7164 ps, sign-off 381.7160 ps, difference +0.0004 ps ok
   check_handoff_sdc: PASS (2 modes, 4 sessions, worst slacks within 1 ps of sign-off)

The largest difference is 0.41 ps, at FF setup.

What stays open
---------------

The chosen register serves the worst paths of this layout: a path whose slack lies within 0.6 ps of the worst
could still read up to the 1.66 ps by which the register's own arrivals differ from a corner's register. The check
judges only the worst setup and hold of each mode and corner.
