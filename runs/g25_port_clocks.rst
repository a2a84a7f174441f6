1.25 GHz grade: input port registers clocked ahead of the mean
==============================================================

Release 1.1 needs 3,210 hold buffers and has +2.49 ps of hold at FF. About 800 of its hold chains start at an
input port, because an input's budget counts from the mean clock arrival, and at the fast corner the port's
reference clock gets no common-path credit against the capturing register. The plan's lever is to clock the input
port registers about 20 ps ahead of the mean, within sign-off's window of 30 ps. At 0.8 ns it matters more than
at 0.888 ns: in run g25_slvt the hold padding of the queue manager's inputs used the setup margin that the shorter
cycle left, and the worst setup path at SS was one of them (+0.5 ps behind five hold buffers).

Change
------

``flow/port_clocks.tcl`` runs in the clock tree stage once the register tree and the SRAM clocks stand, and before
the scan chains are stitched by clock branch. It traces each chosen input forward, through at most four cells, to
the registers that capture it, groups them by their leaf of the tree and by place, at most 16 a group, and gives
each group a clock buffer of its own. The buffer hangs on the tree net, one or two levels above the old leaf,
whose arrival comes nearest the mean less ``port_register_lead`` (20 ps), over three rounds and a sweep of buffer
sizes. A group that would end more than 25 ps ahead, or no earlier than before, goes back to its leaf, and the
stage stops if a moved register is more than 30 ps from the mean. The grade's settings choose the ingress inputs
and the queue manager's free rows and read rows, whose paths had 35 ps or more of setup at the clock tree stage.
The queue manager's valids and read banks had under 10 ps, so their registers stay on their leaves. Releases 1.0
and 1.1 set no lead and run as before.

Runs
----

All runs are of commit 6a0e7e7's flow at 8 threads. Run g25_port_clocks_off (``build/1g25_off``) is run g25_slvt
built again with every stage at 8 threads, and gave the same final DEF. Run g25_port_clocks (``build/1g25``) adds
the lever. Both place the pins with the pin placer. The grade's later runs take release 1.0's pins from its
abstract, which changes the netlist's wires near the pins, so that the figures of run g25_pins are given too.

.. code-block:: text

   cts: 819 input port registers, 0 behind clock gates, 3 with under 30.0 ps of setup slack, 816 to move
   cts: 41 port register groups went back to their leaf
   cts: 382 input port registers in 38 groups, from the mean -10.1 to +10.4 ps before, -24.1 to +1.1 ps after
        (mean 344.4 ps before, 345.3 ps after)

(The lines are run g25_pins'. Run g25_port_clocks moved 576 registers in 57 groups.) The lead comes out near
9 ps at SS for most groups, not 20: one tree level up is about 20 ps late and two levels up too early. At FF the
lead shrinks to about 4 ps, because the new buffers hang on upper tree nets with long wires, whose delay shrinks
less than the cells' at the fast corner.

.. list-table:: Hold buffers in the netlist, and the router's worst slacks after the ECO stage
   :header-rows: 1

   * - Figure
     - lever off
     - lever on
     - lever on, release 1.0's pins (g25_pins)
   * - hold buffers after the clock tree
     - 2,245
     - 2,220
     - 2,415
   * - hold buffers inserted on the global routes
     - 4,071
     - 1,241
     - 1,977
   * - hold buffers after routing
     - 5,186
     - 3,362
     - 4,357
   * - setup, router's extraction, after the ECO stage
     - +0.08 ps
     - +17.07 ps
     - +8.81 ps
   * - hold, router's extraction, after the ECO stage
     - +1.97 ps
     - +6.55 ps
     - +4.47 ps

At the clock tree stage the lever changed little: 25 fewer hold buffers and +2.51 ps of hold at FF against +2.49.
Its gain came on the global routes, where repair had padded 604 endpoints without it and inserted a third as many
buffers with it. Against release 1.1's 3,210 hold buffers the grade still needs more, because SLVT cells on the
short paths and the shorter cycle leave the repair less room. Sign-off's figures for the layout that was
released are in the release record.

Not done
--------

The lead reached about half of the 20 ps aimed at, and less at FF. A sub-tree of its own for the port registers,
or a tree built with a latency bound, might reach it, and neither was tried. The sign-off check of the lever-off
layout is run g25_slvt's. The lever-on layout with the pin placer's pins was not signed off, since the pins it had
are not the grade's.
