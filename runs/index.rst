Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps
setup uncertainty, in the functional mode, unless the row says otherwise. Figures that rest on the SRAM's
typical-only Liberty view are estimates. Each run has its record beside this page.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 9 9 7 12 18

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth_d123
     - 3ee4394
     - synthesis
     - -96 to -59
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,410 to 29,094
     - `synth_d123 <synth_d123.rst>`_
   * - place_d2
     - fcd4514
     - placement
     - -16.9
     - -81.8
     - not run
     - about 450
     - n/a
     - 28,243 (synthesis)
     - `place_d3 <place_d3.rst>`_
   * - place_d3
     - 9b30327
     - placement
     - +38.0
     - 0
     - not run
     - 409
     - n/a
     - 31,850 placed
     - `place_d3 <place_d3.rst>`_
   * - pnr_cts_01
     - 4d548f5
     - clock tree
     - +41 (estimate)
     - 0
     - 2 ps margin, 8,710 buffers
     - n/a
     - n/a
     - see record
     - `pnr_cts_01 <pnr_cts_01.rst>`_
   * - pnr_route_01
     - 4d548f5
     - routed, ECO
     - +4.7 (sign-off)
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 33,104 cells, 51%
     - `pnr_route_01 <pnr_route_01.rst>`_
   * - signoff_first
     - ba9cdc1
     - whole sign-off
     - +33.9
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 66,795 die
     - `signoff_first <signoff_first.rst>`_
   * - signoff_rel1
     - 4d548f5
     - whole sign-off, clean checkout of 28487d6
     - +19.4
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 64,957 cells, 51.4%
     - `signoff_rel1 <signoff_rel1.rst>`_

Pictures
--------

``pbuf_rel1.png`` is the routed block of run signoff_rel1, drawn the same way and scaled to 640 pixels
wide. ``pbuf_placed.png`` is the placed design of run place_d3, drawn by ``flow/picture.tcl`` and scaled to 760 pixels
wide. The SRAM columns are green, the monitor keep-out is the dark red square, and the pins are on the edges.
